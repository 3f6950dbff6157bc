// Displaced-jet tagger card, LFE5U-85F-8BG381.
//
// 32 lanes are received, de-whitened and decoded row by row, the 40 core
// windows are summed and scored by six scorers, overlapping windows are
// removed and the best eight leave on five lanes a fixed 36 cycles after the
// last input word. Accepted events are read out on the sixth lane. The
// register bus runs in clk50 and reaches the core through a handshake.
module avocado_top #(
    parameter P_RX      = 6,
    parameter OUT_START = 28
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
    wire clk120, clk240, clk40_pll, eclk_left_src, eclk_right_src;
    wire pll_lock_left, pll_lock_right, bx_sync, pll_rst;

    clock_gen u_clocking (
        .clk40(clk40_p), .pll_rst_left(pll_rst), .pll_rst_right(pll_rst),
        .clk120(clk120), .clk240(clk240), .clk40_pll(clk40_pll),
        .eclk_left_src(eclk_left_src), .eclk_right_src(eclk_right_src),
        .lock_left(pll_lock_left), .lock_right(pll_lock_right), .bx_sync(bx_sync)
    );

    // The monitor counts the bunch clock ahead of the PLL, so it sees the
    // clock return while the PLLs are held in reset.
    reg clk40_toggle = 1'b0;
    always @(posedge clk40_p)
        clk40_toggle <= ~clk40_toggle;

    // Clock monitor and resets
    wire rst50, core_rst, core_hold, core_ready, phy_start, phy_ready;
    wire soft_reset, lost_clear, clock_present, clock_lost;
    wire lock_left_sync, lock_right_sync;
    wire [15:0] clock_count;

    clock_monitor u_monitor (
        .clk50(clk50), .rst_n(rst_n), .clk120(clk120),
        .clk40_toggle(clk40_toggle), .pll_lock_left(pll_lock_left), .pll_lock_right(pll_lock_right),
        .phy_ready(phy_ready), .soft_reset(soft_reset), .lost_clear(lost_clear),
        .rst50(rst50), .pll_rst(pll_rst), .phy_start(phy_start), .core_rst(core_rst), .core_hold(core_hold),
        .core_ready(core_ready), .lock_left(lock_left_sync), .lock_right(lock_right_sync),
        .clock_present(clock_present), .clock_lost(clock_lost), .clock_count(clock_count)
    );

    // Core reset copies
    localparam RST_PHY_L = 0, RST_PHY_R = 1, RST_REGS = 2, RST_TTC = 3, RST_FRAME = 4,
               RST_LINK = 5, RST_PAYLOAD = 9, RST_DECODE = 10, RST_SUMMER = 11,
               RST_SCORER = 12, RST_ENSEMBLE = 18, RST_RANK = 19, RST_TX = 20, RST_TX_PHY = 21,
               RST_ACCEPT = 22, RST_COPIES = 23;

    wire [RST_COPIES-1:0] unit_rst;

    reset_tree #(.COPIES(RST_COPIES)) u_reset_tree (.clk(clk120), .rst_in(core_rst), .rst_out(unit_rst));

    // Register bus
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

    regbus u_regbus (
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
    wire [31:0] lane_aligned, lane_check, lane_check_ok, lane_scan;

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
    wire        run, accept_enable, bank_arm;
    wire [1:0]  ttc_phase, deep_start;
    wire [15:0] rx_delay, cand_cut;
    wire [11:0] l1_latency;
    wire [31:0] lane_mask, lane_reset, tclass;
    wire [7:0]  ratio_cut;
    wire [95:0] weights;
    wire [63:0] shifts;
    wire [8:0]  spy_ctrl;
    wire [2:0]  mem_copy;
    wire [3:0]  mem_req, mem_ack, mem_err;
    wire        mem_we;
    wire [15:0] mem_addr, mem_wdata;
    wire [63:0] mem_rdata;

    wire        synced, fvalid, bc0_mismatch, swap_armed, active_bank, shadow_blocked, derand_busy;
    wire [2:0]  slot, spy_status;
    wire [31:0] lane_locked;
    wire [4:0]  derand_waiting;
    wire [15:0] trunc_count, accept_count, bc0_errors, cmd_errors, lane_errors;

    core_regs u_core_regs (
        .clk120(clk120), .rst(unit_rst[RST_REGS]), .rst50(rst50),
        .req(core_req), .addr(core_addr), .wdata(core_wdata), .rnw(core_rnw),
        .ack(core_ack), .rdata(core_rdata), .err(core_err),
        .run(run), .accept_enable(accept_enable), .ttc_phase(ttc_phase), .rx_delay(rx_delay),
        .l1_latency(l1_latency), .lane_mask(lane_mask), .lane_reset(lane_reset),
        .deep_start(deep_start), .ratio_cut(ratio_cut), .tclass(tclass), .cand_cut(cand_cut),
        .weights(weights), .shifts(shifts), .bank_arm(bank_arm), .spy_ctrl(spy_ctrl), .mem_copy(mem_copy),
        .synced(fvalid), .bc0_mismatch(bc0_mismatch), .swap_armed(swap_armed),
        .active_bank(active_bank), .shadow_blocked(shadow_blocked), .busy(derand_busy),
        .slot(slot), .lane_lock(lane_locked), .spy_status(spy_status),
        .derand_waiting(derand_waiting), .trunc_count(trunc_count), .accept_count(accept_count),
        .bc0_errors(bc0_errors), .cmd_errors(cmd_errors), .lane_errors(lane_errors),
        .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack), .mem_rdata(mem_rdata), .mem_err(mem_err)
    );

    // Timing line and event frame
    wire [1:0]  bx_phase;
    wire [11:0] bx, cmd_arg, cmd_bx, acc_bx;
    wire        bc0, ec0, spy_start, playback_start, bank_swap, resync, acc_valid;
    wire [4:0]  fc, fc_link, fc_payload;
    wire [9:0]  fn;
    wire        fn_zero;
    wire        frame_zero;
    wire        timing_err;

    ttc_rx u_ttc (
        .clk120(clk120), .rst(unit_rst[RST_TTC]), .ttc_l1a(ttc_l1a), .ttc_cmd(ttc_cmd),
        .bx_phase(bx_phase), .bx(bx), .ttc_phase(ttc_phase), .l1_latency(l1_latency),
        .bc0(bc0), .ec0(ec0), .spy_start(spy_start), .playback_start(playback_start),
        .bank_swap(bank_swap), .resync(resync), .cmd_arg(cmd_arg), .cmd_bx(cmd_bx),
        .cmd_errors(cmd_errors), .acc_valid(acc_valid), .acc_bx(acc_bx)
    );

    wire         frame_last;


    bx_frame #(.P_RX(P_RX)) u_frame (
        .clk120(clk120), .rst(unit_rst[RST_FRAME]), .bx_sync(bx_sync), .ga_pins(ga), .rx_delay(rx_delay),
        .bc0(bc0), .cmd_bx(cmd_bx), .resync(resync),
        .bx_phase(bx_phase), .bx(bx), .slot(slot), .fc(fc), .fc_link(fc_link), .fc_payload(fc_payload), .fn(fn), .frame_zero(frame_zero),
        .fn_zero(fn_zero), .frame_last(frame_last), .fvalid(fvalid), .synced(synced), .timing_err(timing_err), .bc0_mismatch(bc0_mismatch), .bc0_errors(bc0_errors)
    );

    // Lanes
    wire [127:0] rx_nib;
    wire [31:0]  rx_ok;

    link_rx u_link (
        .clk120(clk120), .rst(unit_rst[RST_LINK +: 4]), .rx_nib_l(rx_nib_left), .rx_nib_r(rx_nib_right),
        .fc(fc_link), .fn(fn), .fn_zero(fn_zero), .fvalid(fvalid), .lane_reset(lane_reset), .lane_scan(lane_scan),
        .rx_nib(rx_nib), .rx_ok(rx_ok), .lane_locked(lane_locked), .lane_aligned(lane_aligned),
        .lane_check(lane_check), .lane_check_ok(lane_check_ok)
    );

    // De-whitening, spy and playback
    wire [127:0] pl_nib;
    wire [4:0]   pl_fc, pl_fc_decode, pl_fc_accept;
    wire [9:0]   pl_fn, ev_flag_fn;
    wire         pl_valid, ev_flag_valid, ev_data_err, ev_timing_err;
    wire [31:0]  pl_ok;

    payload_path u_payload (
        .clk120(clk120), .rst(unit_rst[RST_PAYLOAD]), .rx_nib(rx_nib), .fc(fc_payload), .frame_last(frame_last),
        .fn(fn), .frame_zero(frame_zero),
        .fvalid(fvalid),
        .rx_ok(rx_ok), .lane_mask(lane_mask), .slot(slot),
        .spy_frames(spy_ctrl[6:0]), .playback_mode(spy_ctrl[8]), .spy_start(spy_start),
        .playback_start(playback_start), .cmd_arg(cmd_arg), .spy_status(spy_status),
        .mem_req(mem_req[3]), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack[3]), .mem_rdata(mem_rdata[63:48]), .mem_err(mem_err[3]),
        .pl_nib(pl_nib), .pl_fc(pl_fc), .pl_fc_decode(pl_fc_decode), .pl_fc_accept(pl_fc_accept),
        .pl_fn(pl_fn), .pl_valid(pl_valid), .pl_ok(pl_ok),
        .ev_flag_valid(ev_flag_valid), .ev_flag_fn(ev_flag_fn), .ev_data_err(ev_data_err),
        .ev_timing_err(ev_timing_err), .lane_errors(lane_errors)
    );

    // Tower decode
    wire           row_valid;
    wire [3:0]     row_index;
    wire [9:0]     row_fn;
    wire [6*40-1:0] row_energy;
    wire [6*12-1:0] row_total;
    wire [6*60-1:0] row_moment;
    wire [6*8-1:0] row_ratio;
    wire [5:0]     row_delayed, row_pass;

    tower_decode u_decode (
        .clk(clk120), .rst(unit_rst[RST_DECODE]), .pl_nib(pl_nib), .pl_fc(pl_fc_decode), .pl_fn(pl_fn), .pl_valid(pl_valid),
        .deep_start(deep_start), .ratio_cut(ratio_cut), .tclass(tclass), .weights(weights), .run(run),
        .mem_req(mem_req[0]), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack[0]), .mem_rdata(mem_rdata[15:0]), .mem_err(mem_err[0]),
        .row_valid(row_valid), .row_index(row_index), .row_fn(row_fn), .row_energy(row_energy),
        .row_delayed(row_delayed), .row_total(row_total), .row_moment(row_moment),
        .row_ratio(row_ratio), .row_pass(row_pass)
    );

    // Decode to summer register
    // The decode and the summer are placed far apart, so every row field
    // crosses in a register of its own, which takes one cycle of the latency
    // budget's reserve (run 9 missed clk120 on seed 6 and kept 0.05 and
    // 0.13 ns on seeds 1 and 4 across this boundary). The cut flags are the
    // exception. The summer takes them a cycle early and crosses in its
    // registered window counts instead, so the counts reach the summer lanes
    // from flip-flops.
    reg             row_valid_q;
    reg [3:0]       row_index_q;
    reg [9:0]       row_fn_q;
    reg [6*40-1:0]  row_energy_q;
    reg [6*12-1:0]  row_total_q;
    reg [6*60-1:0]  row_moment_q;
    reg [6*8-1:0]   row_ratio_q;
    reg [5:0]       row_delayed_q;

    always @(posedge clk120) begin
        if (unit_rst[RST_SUMMER])
            row_valid_q <= 1'b0;
        else
            row_valid_q <= row_valid;
        row_index_q   <= row_index;
        row_fn_q      <= row_fn;
        row_energy_q  <= row_energy;
        row_total_q   <= row_total;
        row_moment_q  <= row_moment;
        row_ratio_q   <= row_ratio;
        row_delayed_q <= row_delayed;
    end

    // Window summers
    wire [5:0]      f_valid, f_cand;
    wire [6*80-1:0] f_vec;
    wire [6*6-1:0]  f_win;
    wire [6*10-1:0] f_fn;
    wire            f_first, f_last;

    window_summer #(.NFEAT(10)) u_summer (
        .clk(clk120), .rst(unit_rst[RST_SUMMER]), .row_valid(row_valid_q), .row_index(row_index_q),
        .row_fn(row_fn_q), .row_energy(row_energy_q), .row_delayed(row_delayed_q), .row_total(row_total_q),
        .row_moment(row_moment_q), .row_ratio(row_ratio_q), .row_pass(row_pass),
        .shifts(shifts), .cand_cut(cand_cut),
        .f_valid(f_valid), .f_vec(f_vec), .f_win(f_win), .f_cand(f_cand), .f_fn(f_fn),
        .f_first(f_first), .f_last(f_last)
    );

    // Bank control
    // The active bank is configuration, so only a clk50 reset clears it and
    // the card keeps its ensemble through a bunch-clock loss.
    wire bank_now, swap_ignored, config_rst;
    wire [5:0] bank_copy;

    sync_reset u_config_rst (.clk(clk120), .rst_in(rst50), .rst_out(config_rst));

    bank_ctrl u_bank (
        .clk(clk120), .rst(config_rst), .arm(bank_arm), .swap_cmd(bank_swap),
        .f_first(f_first), .f_last(f_last), .bank(bank_now), .bank_copy(bank_copy), .armed(swap_armed),
        .shadow_blocked(shadow_blocked), .active(active_bank), .swap_ignored(swap_ignored)
    );

    // Scorers
    // Writes go to all six scorers and complete when every one has taken
    // them. Reads come from the scorer that MEM_COPY names, and a read with
    // no such scorer ends in a bus error.
    wire [5:0]      s_valid, s_cand, s_bank, scorer_ack, scorer_err;
    wire [6*16-1:0] s_score, s_key, scorer_rdata;
    wire [6*8-1:0]  s_score2;
    wire [6*6-1:0]  s_win;
    wire [6*8-1:0]  s_ebin;
    wire [6*10-1:0] s_fn;
    wire            ensemble_req = mem_req[1] | mem_req[2];
    wire            shadow_write = mem_req[1] & mem_we;
    wire [5:0]      read_copy = (mem_copy < 3'd6) ? 6'd1 << mem_copy : 6'd0;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_scorer
            scorer #(.NFEAT(10)) u_scorer (
                .clk(clk120), .rst(unit_rst[RST_SCORER + s]),
                .f_valid(f_valid[s]), .f_vec(f_vec[80*s +: 80]), .f_win(f_win[6*s +: 6]),
                .f_cand(f_cand[s]), .f_fn(f_fn[10*s +: 10]), .bank_in(bank_copy[s]), .active_bank(active_bank),
                .mem_req(shadow_write | (ensemble_req & !mem_we & read_copy[s])), .mem_we(mem_we),
                .mem_addr(mem_addr), .mem_wdata(mem_wdata), .mem_shadow(mem_req[1]),
                .mem_ack(scorer_ack[s]), .mem_rdata(scorer_rdata[16*s +: 16]), .mem_err(scorer_err[s]),
                .s_valid(s_valid[s]), .s_score(s_score[16*s +: 16]), .s_key(s_key[16*s +: 16]),
                .s_score2(s_score2[8*s +: 8]), .s_win(s_win[6*s +: 6]),
                .s_cand(s_cand[s]), .s_ebin(s_ebin[8*s +: 8]), .s_fn(s_fn[10*s +: 10]), .s_bank(s_bank[s])
            );
        end
    endgenerate

    reg       ensemble_busy, ensemble_write, ensemble_shadow, ensemble_fault, ensemble_ack;
    reg [5:0] ensemble_taken;
    reg [5:0] ensemble_copy;
    reg [15:0] ensemble_rdata;
    wire [5:0] taken_now = ensemble_taken | scorer_ack;
    wire       ensemble_done = ensemble_busy &&
                               (ensemble_write ? &taken_now : (|(taken_now & ensemble_copy) | ~|ensemble_copy));

    always @(posedge clk120) begin
        if (unit_rst[RST_ENSEMBLE]) begin
            ensemble_busy  <= 1'b0;
            ensemble_write  <= 1'b0;
            ensemble_shadow <= 1'b0;
            ensemble_fault  <= 1'b0;
            ensemble_taken  <= 6'd0;
            ensemble_ack    <= 1'b0;
        end else begin
            ensemble_ack <= ensemble_done;
            if (ensemble_req) begin
                ensemble_busy  <= 1'b1;
                ensemble_write  <= mem_req[1] & mem_we;
                ensemble_shadow <= mem_req[1];
                ensemble_fault <= !(mem_req[1] & mem_we) && read_copy == 6'd0;
                ensemble_taken <= 6'd0;
                ensemble_copy  <= read_copy;
            end else if (ensemble_busy) begin
                ensemble_taken <= taken_now;
                ensemble_fault <= ensemble_fault | |(scorer_ack & scorer_err);
                if (ensemble_done)
                    ensemble_busy <= 1'b0;
            end
        end
    end

    assign mem_ack[1]       = ensemble_ack & ensemble_shadow;
    assign mem_ack[2]       = ensemble_ack & !ensemble_shadow;
    assign mem_err[1]       = ensemble_fault;
    assign mem_err[2]       = ensemble_fault;

    // read data of the addressed copy
    integer c;

    always @(*) begin
        ensemble_rdata = 16'd0;
        for (c = 0; c < 6; c = c + 1)
            if (ensemble_copy[c])
                ensemble_rdata = ensemble_rdata | scorer_rdata[16*c +: 16];
    end

    // The read data is registered in the cycle that ends the access, with
    // the acknowledge, because the six scorers sit all over the die (run 10
    // seed 1). The addressed copy holds its word after its acknowledge.
    reg [15:0] ensemble_rdata_q;

    always @(posedge clk120)
        ensemble_rdata_q <= ensemble_rdata;

    assign mem_rdata[31:16] = ensemble_rdata_q;
    assign mem_rdata[47:32] = ensemble_rdata_q;

    // Overlap removal and ranking
    wire         r_valid, r_bank, r_sched_err;
    wire [9:0]   r_fn, r_fn_ahead;
    wire         r_valid_ahead;
    wire [303:0] r_cands;

    overlap_rank u_rank (
        .clk(clk120), .rst(unit_rst[RST_RANK]), .s_valid(s_valid), .s_score(s_score), .s_key(s_key),
        .s_score2(s_score2), .s_win(s_win),
        .s_cand(s_cand), .s_ebin(s_ebin), .s_fn(s_fn), .s_bank(s_bank),
        .r_valid(r_valid), .r_fn(r_fn), .r_valid_ahead(r_valid_ahead), .r_fn_ahead(r_fn_ahead),
        .r_bank(r_bank), .r_cands(r_cands), .r_sched_err(r_sched_err)
    );

    // Output framing
    wire [23:0]  tx_nib;
    wire [62:0]  ro_payload;
    wire         ro_marker, ro_next, late_result;
    wire         pay_valid, pay_data_err, pay_timing_err, pay_bank;
    wire [9:0]   pay_fn;
    wire [314:0] pay_payload;

    tx_frame #(.OUT_START(OUT_START)) u_tx_frame (
        .clk(clk120), .rst(unit_rst[RST_TX]), .fc(fc), .fn(fn), .fvalid(fvalid),
        .r_valid(r_valid), .r_fn(r_fn), .r_valid_ahead(r_valid_ahead), .r_fn_ahead(r_fn_ahead),
        .r_bank(r_bank), .r_cands(r_cands),
        .ev_flag_valid(ev_flag_valid), .ev_flag_fn(ev_flag_fn), .ev_data_err(ev_data_err),
        .ev_timing_err(ev_timing_err), .slot(slot),
        .ro_next(ro_next), .ro_payload(ro_payload), .ro_marker(ro_marker),
        .pay_valid(pay_valid), .pay_fn(pay_fn), .pay_payload(pay_payload),
        .pay_data_err(pay_data_err), .pay_timing_err(pay_timing_err), .pay_bank(pay_bank),
        .tx_nib(tx_nib), .late_err(late_result)
    );

    tx_phy u_tx_phy (
        .clk120(clk120), .clk240(clk240), .rst(unit_rst[RST_TX_PHY]), .hold_async(core_hold), .tx_nib(tx_nib), .tx_p(tx_p)
    );

    // Accepts and readout
    accept_path u_accept (
        .clk(clk120), .rst(unit_rst[RST_ACCEPT]), .pl_nib(pl_nib), .pl_fc(pl_fc_accept), .pl_fn(pl_fn), .pl_valid(pl_valid),
        .res_valid(pay_valid), .res_fn(pay_fn), .res_payload(pay_payload), .res_data_err(pay_data_err),
        .res_timing_err(pay_timing_err), .res_bank(pay_bank),
        .acc_valid(acc_valid & accept_enable), .acc_bx(acc_bx), .slot(slot), .ga(ga), .ec0(ec0),
        .accept_enable(accept_enable), .ro_next(ro_next), .ro_payload(ro_payload), .ro_marker(ro_marker),
        .waiting(derand_waiting), .busy(derand_busy), .trunc_count(trunc_count), .accept_count(accept_count)
    );

    // Status pins
    // Busy is held while the core is not ready, because accepts are not taken
    // then, and it masks the core flags before the core clock has run.
    assign busy = !core_ready | derand_busy;
    assign led  = {core_ready & (late_result | r_sched_err), core_ready & (&lane_locked),
                   core_ready & fvalid, core_ready};

endmodule
