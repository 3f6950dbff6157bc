// Timing-line receiver in clk120.
// Both lines pass an input register and are sampled once per crossing at the
// selected phase. A command is a start bit, 4-bit code, 12-bit argument and
// an odd parity bit. Its pulse comes 17 crossings after the start bit, with
// cmd_bx holding the crossing count that was current at the start bit.
module ttc_rx (
    input  wire         clk120,
    input  wire         rst,

    input  wire         ttc_l1a,
    input  wire         ttc_cmd,

    input  wire [1:0]   bx_phase,
    input  wire [11:0]  bx,
    input  wire [1:0]   ttc_phase,
    input  wire [11:0]  l1_latency,

    output reg          bc0,
    output reg          ec0,
    output reg          spy_start,
    output reg          playback_start,
    output reg          bank_swap,
    output reg          resync,
    output reg  [11:0]  cmd_arg,
    output reg  [11:0]  cmd_bx,
    output reg  [15:0]  cmd_errors,

    output reg          acc_valid,
    output reg  [11:0]  acc_bx
);

    localparam [11:0] ORBIT = 12'd3564;

    // input registers
    reg l1a_pin;
    reg cmd_pin;

    always @(posedge clk120) begin
        l1a_pin <= ttc_l1a;
        cmd_pin <= ttc_cmd;
    end

    // The input register delays the line by one cycle, so the value that was
    // on the pin in cycle ttc_phase is taken one cycle later, in the next
    // crossing for phase 2, and is credited to the crossing it came from.
    wire [1:0]  sample_phase = (ttc_phase == 2'd2) ? 2'd0 : ttc_phase + 2'd1;
    wire        sample = (bx_phase == sample_phase) && (ttc_phase != 2'd3);
    wire [11:0] sample_bx = (ttc_phase != 2'd2) ? bx
                          : (bx == 12'd0) ? ORBIT - 12'd1 : bx - 12'd1;

    // L1 accepts
    //
    // The crossing decrement of phase 2 is folded into a registered offset,
    // which leaves two adders between the crossing counter and acc_bx
    // instead of three (run 7 seed 3). Both forms agree for every
    // L1_LATENCY below 3564.
    reg [12:0] accept_offset;

    always @(posedge clk120)
        accept_offset <= {1'b0, l1_latency} + {12'd0, ttc_phase == 2'd2};

    wire [12:0] acc_diff = {1'b0, bx} - accept_offset;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            acc_valid <= 1'b0;
            acc_bx    <= 12'd0;
        end else begin
            acc_valid <= sample && l1a_pin;
            if (sample)
                acc_bx <= acc_diff[12] ? acc_diff[11:0] + ORBIT : acc_diff[11:0];
        end
    end

    // command shift
    reg [4:0]  bit_count;
    reg [15:0] shift;
    reg        wait_zero;

    wire        frame_done = sample && bit_count == 5'd17;
    wire [16:0] frame_bits = {shift, cmd_pin};
    wire        parity_ok  = ^frame_bits;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            bit_count      <= 5'd0;
            shift          <= 16'd0;
            wait_zero      <= 1'b1;
            cmd_arg        <= 12'd0;
            cmd_bx         <= 12'd0;
            cmd_errors     <= 16'd0;
            bc0            <= 1'b0;
            ec0            <= 1'b0;
            spy_start      <= 1'b0;
            playback_start <= 1'b0;
            bank_swap      <= 1'b0;
            resync         <= 1'b0;
        end else begin
            bc0            <= 1'b0;
            ec0            <= 1'b0;
            spy_start      <= 1'b0;
            playback_start <= 1'b0;
            bank_swap      <= 1'b0;
            resync         <= 1'b0;

            if (sample) begin
                if (bit_count == 5'd0) begin
                    if (!cmd_pin)
                        wait_zero <= 1'b0;
                    else if (!wait_zero) begin
                        bit_count <= 5'd1;
                        cmd_bx    <= sample_bx;
                    end
                end else if (frame_done) begin
                    bit_count <= 5'd0;
                    wait_zero <= 1'b1;
                    if (!parity_ok) begin
                        if (cmd_errors != 16'hFFFF)
                            cmd_errors <= cmd_errors + 16'd1;
                    end else begin
                        cmd_arg <= frame_bits[12:1];
                        case (frame_bits[16:13])
                            4'd1: bc0            <= 1'b1;
                            4'd2: ec0            <= 1'b1;
                            4'd3: spy_start      <= 1'b1;
                            4'd4: playback_start <= 1'b1;
                            4'd5: bank_swap      <= 1'b1;
                            4'd6: resync         <= 1'b1;
                            default: ;
                        endcase
                    end
                end else begin
                    bit_count <= bit_count + 5'd1;
                    shift     <= {shift[14:0], cmd_pin};
                end
            end
        end
    end

endmodule
