// Bunch clock monitor and reset sequencer in clk50.
// Edges of the bunch clock toggle are counted over 4096 clk50 cycles. From
// power-on, and after every loss, the PLLs are reset, their lock and the
// clock are awaited, the receivers' gearing start-up is requested, and then
// the core reset is released; core_ready follows once the core is seen out
// of reset in clk120. A lost clock resets the core and holds the PLLs in
// reset, with retries in case the toggle is taken behind the PLL.
module clock_monitor #(
    parameter WINDOW_BITS = 12,
    parameter COUNT_MIN   = 3072,
    parameter COUNT_MAX   = 3481,
    parameter WAIT_BITS   = 16,
    parameter RETRY_BITS  = 18,
    parameter POR_BITS    = 8
) (
    input  wire         clk50,
    input  wire         rst_n,
    input  wire         clk120,

    input  wire         clk40_toggle,
    input  wire         pll_lock_left,
    input  wire         pll_lock_right,
    input  wire         phy_ready,
    input  wire         soft_reset,
    input  wire         lost_clear,

    output wire         rst50,
    output reg          pll_rst,
    output reg          phy_start,
    output wire         core_rst,
    output reg          core_hold,
    output reg          core_ready,

    output wire         lock_left,
    output wire         lock_right,
    output reg          clock_present,
    output reg          clock_lost,
    output reg  [15:0]  clock_count
);

    // power-on reset
    // The counter relies on the configuration's initial values and has no
    // reset of its own.
    /* verilator lint_off PROCASSINIT */
    reg [POR_BITS-1:0] por_count = {POR_BITS{1'b0}};
    reg                por_active = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always @(posedge clk50) begin
        if (por_active)
            por_count <= por_count + 1'b1;
        if (&por_count)
            por_active <= 1'b0;
    end

    sync_reset u_rst50 (.clk(clk50), .rst_in(por_active || !rst_n), .rst_out(rst50));

    // input synchronizers
    wire toggle_sync, phy_ready_sync, alive_sync;

    sync_bit u_toggle_sync (.clk(clk50), .rst(rst50), .d(clk40_toggle),   .q(toggle_sync));
    sync_bit u_left_sync   (.clk(clk50), .rst(rst50), .d(pll_lock_left),  .q(lock_left));
    sync_bit u_right_sync  (.clk(clk50), .rst(rst50), .d(pll_lock_right), .q(lock_right));
    sync_bit u_phy_sync    (.clk(clk50), .rst(rst50), .d(phy_ready),      .q(phy_ready_sync));

    // edge count
    reg                   toggle_last;
    reg [WINDOW_BITS-1:0] window;
    reg [15:0]            edges;
    reg                   window_end;

    wire        edge_now     = toggle_sync != toggle_last;
    wire [15:0] window_count = edges + {15'd0, edge_now};

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            toggle_last   <= 1'b0;
            window        <= {WINDOW_BITS{1'b0}};
            edges         <= 16'd0;
            window_end    <= 1'b0;
            clock_count   <= 16'd0;
            clock_present <= 1'b0;
        end else begin
            toggle_last <= toggle_sync;
            window      <= window + 1'b1;
            window_end  <= &window;
            if (&window) begin
                edges         <= 16'd0;
                clock_count   <= window_count;
                clock_present <= (window_count >= COUNT_MIN) && (window_count <= COUNT_MAX);
            end else if (edge_now && edges != 16'hFFFF) begin
                edges <= edges + 16'd1;
            end
        end
    end

    // core reset into clk120
    reg core_alive;

    sync_reset u_core_rst (.clk(clk120), .rst_in(core_hold), .rst_out(core_rst));

    // The units take the core reset through two registers of the reset
    // tree, so the alive flag waits for three cycles after the release.
    reg [1:0] release_count;

    always @(posedge clk120 or posedge core_rst) begin
        if (core_rst) begin
            release_count <= 2'd0;
            core_alive    <= 1'b0;
        end else begin
            release_count <= release_count + {1'b0, !(&release_count)};
            core_alive    <= &release_count;
        end
    end

    sync_bit u_alive_sync (.clk(clk50), .rst(rst50), .d(core_alive), .q(alive_sync));

    // sequencer
    localparam [2:0] S_PLL_RESET = 3'd0,
                     S_PLL_WAIT  = 3'd1,
                     S_PHY       = 3'd2,
                     S_CORE      = 3'd3,
                     S_RUN       = 3'd4,
                     S_LOST      = 3'd5;

    reg [2:0]            state;
    reg [RETRY_BITS-1:0] timer;
    reg                  seen_window;
    reg                  clock_was_up;

    wire locked   = lock_left && lock_right;
    wire clock_ok = window_end && clock_present;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            state       <= S_PLL_RESET;
            timer       <= {RETRY_BITS{1'b0}};
            seen_window <= 1'b0;
            clock_was_up <= 1'b0;
            pll_rst     <= 1'b1;
            phy_start   <= 1'b0;
            core_hold   <= 1'b1;
            core_ready  <= 1'b0;
            clock_lost  <= 1'b0;
        end else begin
            timer <= timer + 1'b1;
            if (state == S_RUN)
                clock_was_up <= 1'b1;
            if (window_end && !clock_present && clock_was_up)
                clock_lost <= 1'b1;
            else if (lost_clear)
                clock_lost <= 1'b0;

            case (state)
                S_PLL_RESET: begin
                    pll_rst    <= 1'b1;
                    phy_start  <= 1'b0;
                    core_hold  <= 1'b1;
                    core_ready <= 1'b0;
                    if (timer[6]) begin
                        pll_rst     <= 1'b0;
                        timer       <= {RETRY_BITS{1'b0}};
                        seen_window <= 1'b0;
                        state       <= S_PLL_WAIT;
                    end
                end

                // A full window must pass with the PLLs running, so the
                // count seen here was not taken while they were in reset.
                S_PLL_WAIT: begin
                    if (window_end)
                        seen_window <= 1'b1;
                    if (seen_window && clock_ok && locked) begin
                        phy_start <= 1'b1;
                        timer     <= {RETRY_BITS{1'b0}};
                        state     <= S_PHY;
                    end else if (timer[WAIT_BITS]) begin
                        pll_rst <= 1'b1;
                        timer   <= {RETRY_BITS{1'b0}};
                        state   <= S_LOST;
                    end
                end

                S_PHY: begin
                    if (phy_ready_sync) begin
                        core_hold <= 1'b0;
                        timer     <= {RETRY_BITS{1'b0}};
                        state     <= S_CORE;
                    end else if (timer[WAIT_BITS] || !locked) begin
                        timer <= {RETRY_BITS{1'b0}};
                        state <= S_PLL_RESET;
                    end
                end

                // The settling wait lets a stale alive flag from before a
                // short reset clear before it is trusted.
                S_CORE: begin
                    core_hold <= soft_reset;
                    if (soft_reset)
                        timer <= {RETRY_BITS{1'b0}};
                    else if (timer[3] && alive_sync) begin
                        core_ready <= 1'b1;
                        state      <= S_RUN;
                    end
                    if (!locked || (window_end && !clock_present)) begin
                        timer <= {RETRY_BITS{1'b0}};
                        state <= S_PLL_RESET;
                    end
                end

                // A lock loss flags the clock as lost at once, because a
                // short stop may leave the window count in range.
                S_RUN: begin
                    if (!locked || (window_end && !clock_present)) begin
                        clock_lost <= 1'b1;
                        pll_rst    <= 1'b1;
                        phy_start  <= 1'b0;
                        core_hold  <= 1'b1;
                        core_ready <= 1'b0;
                        timer      <= {RETRY_BITS{1'b0}};
                        state      <= S_PLL_RESET;
                    end else if (soft_reset) begin
                        core_hold  <= 1'b1;
                        core_ready <= 1'b0;
                        timer      <= {RETRY_BITS{1'b0}};
                        state      <= S_CORE;
                    end
                end

                // Return when the clock is seen with the PLLs in reset, or
                // try the PLLs again after the retry interval.
                S_LOST: begin
                    pll_rst <= 1'b1;
                    if (clock_ok || timer[RETRY_BITS-1]) begin
                        timer <= {RETRY_BITS{1'b0}};
                        state <= S_PLL_RESET;
                    end
                end

                default: state <= S_PLL_RESET;
            endcase
        end
    end

endmodule
