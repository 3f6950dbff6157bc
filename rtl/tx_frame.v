// Output and readout lane frames: payload, whitening, CRC and frame timing.
// A delay line carries the fc == 17 strobe of each event, with its event
// number, to three cycles before its output frame starts. The frame is
// decided there from the result and flag tables, its payload and the readout
// payload are loaded in the next cycle, and then every lane sends one nibble
// per cycle for 18 cycles. Results and flags must be in by the decision
// (r_valid at least 3 cycles before nibble 0 is on tx_nib), otherwise the
// frame goes out empty with the timing error set, and late results raise
// late_err. The tables hold two events of results and four of flags, so
// results may come at most 36 cycles and flags 72 cycles before the decision.
// OUT_START is at least 4.
module tx_frame #(
    parameter OUT_START = 20
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   fc,
    input  wire [9:0]   fn,
    input  wire         fvalid,
    input  wire [2:0]   slot,
    input  wire         r_valid,
    input  wire [9:0]   r_fn,
    input  wire         r_bank,
    input  wire [303:0] r_cands,
    input  wire         ev_flag_valid,
    input  wire [9:0]   ev_flag_fn,
    input  wire         ev_data_err,
    input  wire         ev_timing_err,
    output reg          ro_next,
    input  wire [62:0]  ro_payload,
    input  wire         ro_marker,
    output reg  [23:0]  tx_nib,
    output reg          late_err
);

    localparam DELAY = OUT_START - 3;
    localparam [9:0] LAST_EVENT = 10'd593;
    localparam [37:0] EMPTY = 38'h000000003F;

    function [7:0] crc_nibble(input [7:0] crc, input [3:0] nibble);
        integer i;
        begin
            crc_nibble = crc;
            for (i = 0; i < 4; i = i + 1)
                crc_nibble = {crc_nibble[6:0], 1'b0} ^
                             ((crc_nibble[7] ^ nibble[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    // Frame start delay line
    // It ends one cycle before the load, where the frame is decided.
    wire       coming;
    wire [9:0] coming_fn;
    wire       coming_fvalid;

    generate
        if (DELAY < 1) begin : bad_delay
`ifndef SYNTHESIS
            initial begin
                $display("ERROR: %m: OUT_START must be at least 4");
                $finish;
            end
`endif
        end else begin : delay_line
            reg [12*DELAY-1:0] line;
            wire [11:0] entry = {fc == 5'd17, fn, fvalid};

            if (DELAY == 1) begin : single
                always @(posedge clk)
                    line <= rst ? 12'd0 : entry;
            end else begin : shift
                always @(posedge clk)
                    if (rst)
                        line <= {12*DELAY{1'b0}};
                    else
                        line <= {line[12*(DELAY-1)-1:0], entry};
            end

            assign coming = line[12*DELAY-1];
            assign coming_fn = line[12*DELAY-2 -: 10];
            assign coming_fvalid = line[12*(DELAY-1)];
        end
    endgenerate

    // Result table, one entry per event parity
    reg [1:0]   result_present;
    reg [9:0]   result_fn_even, result_fn_odd;
    reg [1:0]   result_bank;
    reg [303:0] result_cands_even, result_cands_odd;

    always @(posedge clk) begin
        if (rst)
            result_present <= 2'b00;
        else if (r_valid)
            result_present[r_fn[0]] <= 1'b1;
        if (r_valid)
            result_bank[r_fn[0]] <= r_bank;
        if (r_valid && !r_fn[0]) begin
            result_fn_even <= r_fn;
            result_cands_even <= r_cands;
        end
        if (r_valid && r_fn[0]) begin
            result_fn_odd <= r_fn;
            result_cands_odd <= r_cands;
        end
    end

    // Flag table
    reg [3:0] flag_present;
    (* ram_style = "logic" *)
    reg [9:0] flag_fn [0:3];
    reg [3:0] flag_data_err;
    reg [3:0] flag_timing_err;

    always @(posedge clk) begin
        if (rst)
            flag_present <= 4'd0;
        else if (ev_flag_valid)
            flag_present[ev_flag_fn[1:0]] <= 1'b1;
        if (ev_flag_valid) begin
            flag_fn[ev_flag_fn[1:0]] <= ev_flag_fn;
            flag_data_err[ev_flag_fn[1:0]] <= ev_data_err;
            flag_timing_err[ev_flag_fn[1:0]] <= ev_timing_err;
        end
    end

    // Frame counter
    // A frame that ends without a new start strobe is followed at once by a
    // frame of the next event number with the timing error set, so the lanes
    // never pause once they have started.
    reg       running;
    reg [4:0] nibble;
    reg [9:0] frame_fn;
    reg       load;
    reg [9:0] load_fn;
    reg [9:0] following_fn;

    wire       load_next = coming || (running && !load && nibble == 5'd16);
    wire [9:0] next_fn = coming ? coming_fn : following_fn;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            nibble <= 5'd0;
            load <= 1'b0;
        end else begin
            load <= load_next;
            if (load) begin
                running <= 1'b1;
                nibble <= 5'd0;
            end else if (running) begin
                nibble <= nibble + 5'd1;
            end
        end
        if (load_next)
            load_fn <= next_fn;
        if (load) begin
            frame_fn <= load_fn;
            following_fn <= (load_fn == LAST_EVENT) ? 10'd0 : load_fn + 10'd1;
        end
    end

    // Frame decision
    // Taken a cycle before the load from the tables, with a bypass for
    // results and flags written in that same cycle.
    wire result_stored = result_present[next_fn[0]] &&
                         (next_fn[0] ? result_fn_odd : result_fn_even) == next_fn;
    wire result_now = r_valid && r_fn == next_fn;
    wire flag_stored = flag_present[next_fn[1:0]] && flag_fn[next_fn[1:0]] == next_fn;
    wire flag_now = ev_flag_valid && ev_flag_fn == next_fn;
    wire flag_data_err_next = flag_now ? ev_data_err : flag_data_err[next_fn[1:0]];
    wire flag_timing_err_next = flag_now ? ev_timing_err : flag_timing_err[next_fn[1:0]];
    wire result_bank_next = result_now ? r_bank : result_bank[next_fn[0]];

    reg       data_err;
    reg       timing_err;
    reg       bank;
    reg [7:0] crossing;

    always @(posedge clk)
        if (load_next) begin
            data_err <= (flag_stored || flag_now) && flag_data_err_next;
            timing_err <= !(coming && coming_fvalid) || !(result_stored || result_now) ||
                          !(flag_stored || flag_now) || flag_timing_err_next;
            bank <= (result_stored || result_now) && result_bank_next;
            crossing <= {5'd0, slot} + {next_fn[5:0], 2'b00} + {next_fn[6:0], 1'b0};
        end

    // Payload assembly
    wire         send = !data_err && !timing_err;
    wire [303:0] cands = !send ? {8{EMPTY}} :
                         load_fn[0] ? result_cands_odd : result_cands_even;

    reg [314:0] payload;
    reg         marker;
    reg [62:0]  readout_payload;
    reg         readout_marker;

    wire late = r_valid && ((load && r_fn == load_fn) || (running && r_fn == frame_fn));

    always @(posedge clk) begin
        if (rst) begin
            ro_next <= 1'b0;
            late_err <= 1'b0;
        end else begin
            ro_next <= load;
            if (late)
                late_err <= 1'b1;
        end
        if (load) begin
            payload <= {cands, bank, timing_err, data_err, crossing};
            marker <= load_fn == 10'd0;
            readout_payload <= ro_payload;
            readout_marker <= ro_marker;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && late)
            $display("ERROR: %m: results of event %0d arrived after its frame start at %0t",
                     r_fn, $time);
`endif

    // Whitening sequence
    // The register holds the state before the current nibble. The frame of
    // event 0 starts again from all ones, and the CRC nibbles take no steps.
    // Reset also loads all ones, so the frames sent before the first event 0
    // are whitened as if an orbit had just begun.
    reg  [14:0] whitening;
    wire [14:0] whitening_base = (nibble == 5'd0 && frame_fn == 10'd0) ? 15'h7FFF : whitening;
    wire [3:0]  white = {whitening_base[11] ^ whitening_base[10],
                         whitening_base[12] ^ whitening_base[11],
                         whitening_base[13] ^ whitening_base[12],
                         whitening_base[14] ^ whitening_base[13]};

    always @(posedge clk)
        if (rst)
            whitening <= 15'h7FFF;
        else if (running && nibble < 5'd16)
            whitening <= {whitening_base[10:0], white[0], white[1], white[2], white[3]};

    // Lane nibbles
    reg [47:0] crc;

    genvar q;
    generate
        for (q = 0; q < 6; q = q + 1) begin : lane
            wire [63:0] lane_line;

            if (q == 5) begin : readout
                assign lane_line = {readout_payload, readout_marker};
            end else begin : result
                assign lane_line = {payload[63*q +: 63], marker};
            end

            wire [3:0]  plain = lane_line[4*nibble[3:0] +: 4];
            wire [3:0]  coded = plain ^ {white[3:1], white[0] && nibble != 5'd0};
            wire [7:0]  crc_start = (nibble == 5'd0) ? 8'hFF : crc[8*q +: 8];

            always @(posedge clk) begin
                if (rst || !running)
                    tx_nib[4*q +: 4] <= 4'd0;
                else if (nibble < 5'd16)
                    tx_nib[4*q +: 4] <= coded;
                else if (nibble == 5'd16)
                    tx_nib[4*q +: 4] <= {crc[8*q + 4], crc[8*q + 5], crc[8*q + 6], crc[8*q + 7]};
                else
                    tx_nib[4*q +: 4] <= {crc[8*q + 0], crc[8*q + 1], crc[8*q + 2], crc[8*q + 3]};

                if (running && nibble < 5'd16)
                    crc[8*q +: 8] <= crc_nibble(crc_start, coded);
            end
        end
    endgenerate

endmodule
