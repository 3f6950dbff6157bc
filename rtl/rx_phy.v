// Receive gearing for the 16 lanes of one side.
//
// Each lane passes a DELAYF and a 1:4 IDDRX2F on the side's edge clock, and a
// four-entry buffer carries its nibbles from the divided clock into clk120.
// The gearing start-up and the delay taps are run from clk50, because the edge
// clock must be stopped while the divider is reset and nothing on the divided
// clock can do that. Nibble bit 0 is the earliest bit on the line.
module rx_phy #(
    // 0 on the left side, 1 on the right. Both sides are built alike, and the
    // value picks this side's lanes out of the host's lane number.
    parameter SIDE = 0
) (
    input  wire [15:0]  rx_p,
    input  wire         eclk_src,
    input  wire         clk120,
    input  wire         rst120,
    input  wire         clk50,
    input  wire         rst50,
    input  wire         pll_lock,
    input  wire         phy_start,
    input  wire [111:0] tap,
    input  wire         eye_auto,
    input  wire [4:0]   eye_lane,
    input  wire         tap_write,
    input  wire         rescan_write,
    output wire [15:0]  eye_status,
    input  wire [15:0]  lane_aligned,
    input  wire [15:0]  lane_check,
    input  wire [15:0]  lane_check_ok,
    output wire [15:0]  lane_scan,
    output wire [63:0]  rx_nib,
    output wire         phy_ready
);

    // Edge clock and divider
    reg  eclk_stop;
    reg  div_rst;
    reg  iddr_rst;
    wire eclk;
    wire sclk;

    ECLKSYNCB eclk_sync (
        .ECLKI(eclk_src),
        .STOP(eclk_stop),
        .ECLKO(eclk)
    );

    CLKDIVF #(
        .DIV("2.0")
    ) divider (
        .CLKI(eclk),
        .RST(div_rst),
        .ALIGNWD(1'b0),
        .CDIVX(sclk)
    );

    // Start-up sequence
    localparam S_IDLE = 3'd0;
    localparam S_STOP = 3'd1;
    localparam S_DIV_RESET = 3'd2;
    localparam S_DIV_RELEASE = 3'd3;
    localparam S_START = 3'd4;
    localparam S_READY = 3'd5;

    (* ASYNC_REG = "TRUE" *) reg [1:0] lock_sync;
    reg [2:0] state;
    reg [3:0] wait_count;
    reg       start_seen;

    wire locked50 = lock_sync[1];
    wire step = wait_count == 4'd15;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50)
            lock_sync <= 2'b00;
        else
            lock_sync <= {lock_sync[0], pll_lock};
    end

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            state <= S_IDLE;
            wait_count <= 4'd0;
            start_seen <= 1'b0;
            eclk_stop <= 1'b1;
            div_rst <= 1'b1;
            iddr_rst <= 1'b1;
        end else if (!locked50) begin
            state <= S_IDLE;
            wait_count <= 4'd0;
            start_seen <= 1'b0;
            eclk_stop <= 1'b1;
            div_rst <= 1'b1;
            iddr_rst <= 1'b1;
        end else begin
            wait_count <= state == S_IDLE || step ? 4'd0 : wait_count + 4'd1;
            start_seen <= phy_start;

            case (state)
                S_IDLE: begin
                    eclk_stop <= 1'b1;
                    div_rst <= 1'b1;
                    iddr_rst <= 1'b1;
                    if (phy_start)
                        state <= S_STOP;
                end
                S_STOP: begin
                    if (step)
                        state <= S_DIV_RESET;
                end
                S_DIV_RESET: begin
                    div_rst <= 1'b1;
                    if (step) begin
                        div_rst <= 1'b0;
                        state <= S_DIV_RELEASE;
                    end
                end
                S_DIV_RELEASE: begin
                    if (step) begin
                        eclk_stop <= 1'b0;
                        state <= S_START;
                    end
                end
                S_START: begin
                    if (step) begin
                        iddr_rst <= 1'b0;
                        state <= S_READY;
                    end
                end
                default: begin
                    // A new request restarts the gearing
                    if (phy_start && !start_seen) begin
                        eclk_stop <= 1'b1;
                        iddr_rst <= 1'b1;
                        state <= S_STOP;
                    end
                end
            endcase
        end
    end

    assign phy_ready = state == S_READY;

    // Delay taps and eye centring
    wire        this_side = eye_lane[4] == SIDE[0];
    wire        tap_load_n;
    wire        direction;
    wire [15:0] move;

    eye_scan centring (
        .clk50(clk50),
        .rst50(rst50),
        .clk120(clk120),
        .rst120(rst120),
        .host_tap(tap),
        .host_auto(eye_auto),
        .host_lane(eye_lane[3:0]),
        .tap_write(tap_write && this_side),
        .rescan_write(rescan_write && this_side),
        .status_lane(eye_lane[3:0]),
        .status(eye_status),
        .aligned(lane_aligned),
        .check(lane_check),
        .check_ok(lane_check_ok),
        .hold(lane_scan),
        .loadn(tap_load_n),
        .direction(direction),
        .move(move)
    );

    // Lanes
    reg [1:0] wr_ptr;
    reg [1:0] rd_ptr;
    reg       wr_running = 1'b0;
    (* ASYNC_REG = "TRUE" *) reg [1:0] rst_sclk;

    genvar l, e;
    generate
        for (l = 0; l < 16; l = l + 1) begin : lane
            wire       delayed;
            wire [3:0] q;
            reg  [15:0] entries = 16'd0;
            reg  [3:0] nib_out;

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(rx_p[l]),
                .LOADN(tap_load_n),
                .MOVE(move[l]),
                .DIRECTION(direction),
                .Z(delayed),
                .CFLAG()
            );

            IDDRX2F gearing (
                .D(delayed),
                .SCLK(sclk),
                .ECLK(eclk),
                .RST(iddr_rst),
                .ALIGNWD(1'b0),
                .Q0(q[0]),
                .Q1(q[1]),
                .Q2(q[2]),
                .Q3(q[3])
            );

            // One enable per entry, so that each entry takes q through its
            // clock enable. Indexing the vector by wr_ptr builds a shifter.
            for (e = 0; e < 4; e = e + 1) begin : entry
                always @(posedge sclk) begin
                    if (rst_sclk[1])
                        entries[4 * e +: 4] <= 4'd0;
                    else if (wr_ptr == e)
                        entries[4 * e +: 4] <= q;
                end
            end

            always @(posedge clk120) begin
                if (rst120)
                    nib_out <= 4'd0;
                else
                    nib_out <= entries[4 * rd_ptr +: 4];
            end

            assign rx_nib[4 * l +: 4] = nib_out;
        end
    endgenerate

    // Phase-compensation buffer
    //
    // sclk and clk120 have the same frequency and a phase that is fixed for
    // each start of the gearing but unknown. The write pointer starts with the
    // IDDRs, and the read pointer starts at entry 1 two clk120 edges after it
    // sees the write side running. An entry is therefore read more than one
    // and at most two clk120 periods after it was written (three when the
    // synchronizer resolves late), and it is rewritten four periods after.
    // This is the least distance that is safe at every phase, because one
    // entry less reads an entry just after its write at some phase. The two
    // pointers run at exactly the same rate, so that distance never changes
    // and the buffer cannot slip. On the
    // right side the two clocks come from two PLLs locked to one reference,
    // whose jitter is far smaller than the margin of one period.
    //
    // The read side must not be reset by the core reset. The core leaves
    // reset long after the gearing has started, and a read pointer started
    // then would land at an arbitrary distance from the write pointer, which
    // changes the receive latency with the start time and can read an entry
    // while it is written. The read side follows the write side instead, which
    // holds wr_running low for many cycles during every start-up.
    always @(posedge sclk or posedge iddr_rst) begin
        if (iddr_rst)
            rst_sclk <= 2'b11;
        else
            rst_sclk <= {rst_sclk[0], 1'b0};
    end

    always @(posedge sclk) begin
        if (rst_sclk[1]) begin
            wr_ptr <= 2'd0;
            wr_running <= 1'b0;
        end else begin
            wr_ptr <= wr_ptr + 2'd1;
            wr_running <= 1'b1;
        end
    end

    (* ASYNC_REG = "TRUE" *) reg [1:0] running_sync = 2'b00;

    always @(posedge clk120) begin
        running_sync <= {running_sync[0], wr_running};
        rd_ptr <= running_sync[1] ? rd_ptr + 2'd1 : 2'd1;
    end

endmodule
