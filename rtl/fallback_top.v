// Fallback image of the tagger card, on the pin plan of avocado_top.
//
// The device loads this image when the primary image in flash is blank or
// fails its check. It keeps the register bus with the flash master, the
// timing line, the clock monitor and the 32 receivers with their spy memory,
// so the host can see the links and write a new primary image. The output
// and readout lanes are held low and busy is held high.
module fallback_top #(
    parameter P_RX = 6
) (
    input  wire        clk40_p,
    input  wire        clk50,
    input  wire        rst_n,

    input  wire [31:0] rx_p,
    output wire [5:0]  tx_p,

    inout  wire [15:0] bus_ad,
    input  wire        bus_ale,
    input  wire        bus_rnw,
    input  wire        bus_stb_n,
    output wire        bus_ack_n,
    output wire        bus_err_n,

    input  wire        ttc_l1a,
    input  wire        ttc_cmd,
    input  wire [4:0]  ga,
    output wire        busy,
    output wire [3:0]  led,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,

    output wire        reload_n
);

    // Clocks
    wire clk120, clk40_pll, eclk_left_src, eclk_right_src;
    wire pll_lock_left, pll_lock_right, bx_sync, pll_rst;

    clock_gen u_clocking (
        .clk40(clk40_p), .pll_rst_left(pll_rst), .pll_rst_right(pll_rst),
        .clk120(clk120), .clk240(), .clk40_pll(clk40_pll),
        .eclk_left_src(eclk_left_src), .eclk_right_src(eclk_right_src),
        .lock_left(pll_lock_left), .lock_right(pll_lock_right), .bx_sync(bx_sync)
    );

    reg clk40_toggle = 1'b0;
    always @(posedge clk40_p)
        clk40_toggle <= ~clk40_toggle;

    // Clock monitor and resets
    wire rst50, core_rst, core_ready, phy_start, phy_ready;
    wire soft_reset, lost_clear, clock_present, clock_lost;
    wire lock_left_sync, lock_right_sync;
    wire [15:0] clock_count;

    clock_monitor u_monitor (
        .clk50(clk50), .rst_n(rst_n), .clk120(clk120),
        .clk40_toggle(clk40_toggle), .pll_lock_left(pll_lock_left), .pll_lock_right(pll_lock_right),
        .phy_ready(phy_ready), .soft_reset(soft_reset), .lost_clear(lost_clear),
        .rst50(rst50), .pll_rst(pll_rst), .phy_start(phy_start), .core_rst(core_rst), .core_hold(),
        .core_ready(core_ready), .lock_left(lock_left_sync), .lock_right(lock_right_sync),
        .clock_present(clock_present), .clock_lost(clock_lost), .clock_count(clock_count)
    );

    localparam RST_PHY_L = 0, RST_PHY_R = 1, RST_REGS = 2, RST_TTC = 3, RST_FRAME = 4,
               RST_LINK = 5, RST_PAYLOAD = 9, RST_COPIES = 10;

    wire [RST_COPIES-1:0] unit_rst;

    reset_tree #(.COPIES(RST_COPIES)) u_reset_tree (.clk(clk120), .rst_in(core_rst), .rst_out(unit_rst));

    // Register bus and flash master
    wire [15:0] bus_ad_out;
    wire        bus_ad_oe;
    wire        core_req, core_rnw, core_ack, core_err;
    wire [15:0] core_addr, core_wdata, core_rdata;
    wire [32*7-1:0] delay_taps;
    wire [4:0]  eye_lane;
    wire        tap_write, rescan_write, eye_auto;
    wire [15:0] eye_status_left, eye_status_right;
    wire        reload_release;

    assign bus_ad = bus_ad_oe ? bus_ad_out : 16'bz;

    // Reload, open drain to PROGRAMN
    // The pad is instantiated so that the register drives its tristate
    // control directly. An inferred tristate puts two inverting LUTs on that
    // path.
`ifdef SYNTHESIS
    TRELLIS_IO #(.DIR("OUTPUT")) u_reload_io (.B(reload_n), .I(1'b0), .T(reload_release), .O());
`else
    assign reload_n = reload_release ? 1'bz : 1'b0;
`endif

    regbus #(.FALLBACK(1)) u_regbus (
        .clk50(clk50), .rst50(rst50),
        .bus_ad_in(bus_ad), .bus_ad_out(bus_ad_out), .bus_ad_oe(bus_ad_oe),
        .bus_ale(bus_ale), .bus_rnw(bus_rnw), .bus_stb_n(bus_stb_n),
        .bus_ack_n(bus_ack_n), .bus_err_n(bus_err_n),
        .core_req(core_req), .core_addr(core_addr), .core_wdata(core_wdata), .core_rnw(core_rnw),
        .core_ack(core_ack), .core_rdata(core_rdata), .core_err(core_err), .core_ready(core_ready),
        .soft_reset(soft_reset), .lost_clear(lost_clear),
        .pll_lock_left(lock_left_sync), .pll_lock_right(lock_right_sync),
        .clock_present(clock_present), .clock_lost(clock_lost), .clock_count(clock_count),
        .geo_addr_pins(ga), .delay_taps(delay_taps),
        .eye_lane(eye_lane), .tap_write(tap_write), .rescan_write(rescan_write), .eye_auto(eye_auto),
        .eye_status_left(eye_status_left), .eye_status_right(eye_status_right),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .reload_release(reload_release)
    );

    // Receivers
    wire [63:0] rx_nib_left, rx_nib_right;
    wire phy_ready_left, phy_ready_right;
    wire [31:0] lane_locked, lane_aligned, lane_check, lane_check_ok, lane_scan;

    assign phy_ready = phy_ready_left & phy_ready_right;

    rx_phy #(.SIDE(0)) u_rx_left (
        .rx_p(rx_p[15:0]), .eclk_src(eclk_left_src), .clk120(clk120), .rst120(unit_rst[RST_PHY_L]),
        .clk50(clk50), .rst50(rst50), .pll_lock(pll_lock_left), .phy_start(phy_start),
        .tap(delay_taps[16*7-1:0]), .eye_auto(eye_auto), .eye_lane(eye_lane), .tap_write(tap_write),
        .rescan_write(rescan_write), .eye_status(eye_status_left), .lane_aligned(lane_aligned[15:0]),
        .lane_check(lane_check[15:0]), .lane_check_ok(lane_check_ok[15:0]), .lane_scan(lane_scan[15:0]),
        .rx_nib(rx_nib_left), .phy_ready(phy_ready_left)
    );

    rx_phy #(.SIDE(1)) u_rx_right (
        .rx_p(rx_p[31:16]), .eclk_src(eclk_right_src), .clk120(clk120), .rst120(unit_rst[RST_PHY_R]),
        .clk50(clk50), .rst50(rst50), .pll_lock(pll_lock_right), .phy_start(phy_start),
        .tap(delay_taps[32*7-1:16*7]), .eye_auto(eye_auto), .eye_lane(eye_lane), .tap_write(tap_write),
        .rescan_write(rescan_write), .eye_status(eye_status_right), .lane_aligned(lane_aligned[31:16]),
        .lane_check(lane_check[31:16]), .lane_check_ok(lane_check_ok[31:16]), .lane_scan(lane_scan[31:16]),
        .rx_nib(rx_nib_right), .phy_ready(phy_ready_right)
    );

    // Core registers
    // Units that this image lacks read as 0, and their memories (MEM_SELECT
    // 0 to 2) answer at once with a bus error.
    wire [1:0]  ttc_phase;
    wire [15:0] rx_delay;
    wire [11:0] l1_latency;
    wire [31:0] lane_mask, lane_reset;
    wire [8:0]  spy_ctrl;
    wire [3:0]  mem_req, mem_ack, mem_err;
    wire        mem_we;
    wire [15:0] mem_addr, mem_wdata, spy_rdata;

    wire        synced, fvalid, bc0_mismatch;
    wire [2:0]  slot, spy_status;
    wire [15:0] bc0_errors, cmd_errors, lane_errors;

    assign mem_ack[2:0] = mem_req[2:0];
    assign mem_err[2:0] = 3'b111;

    core_regs u_core_regs (
        .clk120(clk120), .rst(unit_rst[RST_REGS]), .rst50(rst50),
        .req(core_req), .addr(core_addr), .wdata(core_wdata), .rnw(core_rnw),
        .ack(core_ack), .rdata(core_rdata), .err(core_err),
        .run(), .accept_enable(), .ttc_phase(ttc_phase), .rx_delay(rx_delay),
        .l1_latency(l1_latency), .lane_mask(lane_mask), .lane_reset(lane_reset),
        .deep_start(), .ratio_cut(), .tclass(), .cand_cut(),
        .weights(), .shifts(), .bank_arm(), .spy_ctrl(spy_ctrl), .mem_copy(),
        .synced(fvalid), .bc0_mismatch(bc0_mismatch), .swap_armed(1'b0),
        .active_bank(1'b0), .shadow_blocked(1'b0), .busy(1'b0),
        .slot(slot), .lane_lock(lane_locked), .spy_status(spy_status),
        .derand_waiting(5'd0), .trunc_count(16'd0), .accept_count(16'd0),
        .bc0_errors(bc0_errors), .cmd_errors(cmd_errors), .lane_errors(lane_errors),
        .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack), .mem_rdata({spy_rdata, 48'd0}), .mem_err(mem_err)
    );

    // Timing line and event frame
    wire [1:0]  bx_phase;
    wire [11:0] bx, cmd_arg, cmd_bx;
    wire        bc0, spy_start, playback_start, resync;
    wire [4:0]  fc;
    wire [9:0]  fn;
    wire        fn_zero;
    wire        frame_zero;

    ttc_rx u_ttc (
        .clk120(clk120), .rst(unit_rst[RST_TTC]), .ttc_l1a(ttc_l1a), .ttc_cmd(ttc_cmd),
        .bx_phase(bx_phase), .bx(bx), .ttc_phase(ttc_phase), .l1_latency(l1_latency),
        .bc0(bc0), .ec0(), .spy_start(spy_start), .playback_start(playback_start),
        .bank_swap(), .resync(resync), .cmd_arg(cmd_arg), .cmd_bx(cmd_bx),
        .cmd_errors(cmd_errors), .acc_valid(), .acc_bx()
    );

    wire         frame_last;


    bx_frame #(.P_RX(P_RX)) u_frame (
        .clk120(clk120), .rst(unit_rst[RST_FRAME]), .bx_sync(bx_sync), .ga_pins(ga), .rx_delay(rx_delay),
        .bc0(bc0), .cmd_bx(cmd_bx), .resync(resync),
        .bx_phase(bx_phase), .bx(bx), .slot(slot), .fc(fc), .fc_link(), .fc_payload(), .fn(fn), .frame_zero(frame_zero),
        .fn_zero(fn_zero), .frame_last(frame_last), .fvalid(fvalid), .synced(synced), .timing_err(), .bc0_mismatch(bc0_mismatch), .bc0_errors(bc0_errors)
    );

    // Lanes and spy memory
    wire [127:0] rx_nib;
    wire [31:0]  rx_ok;

    link_rx u_link (
        .clk120(clk120), .rst(unit_rst[RST_LINK +: 4]), .rx_nib_l(rx_nib_left), .rx_nib_r(rx_nib_right),
        .fc(fc), .fn(fn), .fn_zero(fn_zero), .fvalid(fvalid), .lane_reset(lane_reset), .lane_scan(lane_scan),
        .rx_nib(rx_nib), .rx_ok(rx_ok), .lane_locked(lane_locked), .lane_aligned(lane_aligned),
        .lane_check(lane_check), .lane_check_ok(lane_check_ok)
    );

    payload_path u_payload (
        .clk120(clk120), .rst(unit_rst[RST_PAYLOAD]), .rx_nib(rx_nib), .fc(fc), .frame_last(frame_last),
        .fn(fn), .frame_zero(frame_zero),
        .fvalid(fvalid),
        .rx_ok(rx_ok), .lane_mask(lane_mask), .slot(slot),
        .spy_frames(spy_ctrl[6:0]), .playback_mode(spy_ctrl[8]), .spy_start(spy_start),
        .playback_start(playback_start), .cmd_arg(cmd_arg), .spy_status(spy_status),
        .mem_req(mem_req[3]), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack[3]), .mem_rdata(spy_rdata), .mem_err(mem_err[3]),
        .pl_nib(), .pl_fc(), .pl_fc_decode(), .pl_fc_accept(), .pl_fn(), .pl_valid(), .pl_ok(),
        .ev_flag_valid(), .ev_flag_fn(), .ev_data_err(),
        .ev_timing_err(), .lane_errors(lane_errors)
    );

    // Safe outputs
    // The lanes send a constant low line, which every receiver finds no frame
    // in and flags as lost. Busy stays high because no accept is taken.
    assign tx_p = 6'd0;
    assign busy = 1'b1;
    assign led  = {1'b1, core_ready & (&lane_locked), core_ready & fvalid, core_ready};

endmodule
