`timescale 1ns / 1ps

// Eye centring of the left side's 16 lanes, rx_phy with link_rx and the ECP5 models
module tb_eye_scan;

    localparam P_RX = 6;
    localparam ORBIT = 40;
    localparam real CYCLE = 25.0 / 3.0;
    localparam real BIT = 25.0 / 12.0;
    localparam real TAP = 0.025;
    localparam real TAPS_PER_BIT = BIT / TAP;

    // Bounds checked against the specification
    localparam real SCAN_LIMIT_NS = 48_000.0;
    localparam real LOSS_LIMIT_NS = 1_000.0;
    localparam real RETURN_LIMIT_NS = 75_000.0;
    localparam real HOST_LIMIT_NS = 75_000.0;
    localparam real MARGIN_TAPS = 26.0;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8 * 96 - 1:0] name;
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0.1f ns: %0s", $realtime, name);
            end
        end
    endtask

    // Clocks
    reg clk40 = 1'b0;
    reg clk50 = 1'b0;
    reg rst50 = 1'b1;

    initial begin
        #5.0;
        forever begin
            clk40 = !clk40;
            #12.5;
        end
    end

    initial begin
        #3.3;
        forever begin
            clk50 = !clk50;
            #10.0;
        end
    end

    initial #200 rst50 = 1'b0;

    wire clk120, clk240, clk40_pll, eclk_left, eclk_right;
    wire lock_left, lock_right, bx_sync;

    clock_gen clocks (
        .clk40(clk40),
        .pll_rst_left(rst50),
        .pll_rst_right(rst50),
        .clk120(clk120),
        .clk240(clk240),
        .clk40_pll(clk40_pll),
        .eclk_left_src(eclk_left),
        .eclk_right_src(eclk_right),
        .lock_left(lock_left),
        .lock_right(lock_right),
        .bx_sync(bx_sync)
    );

    // Gearing start and core reset
    // soft_reset stands for a later core reset, as GLOBAL_CTRL bit 0 gives.
    reg  phy_start = 1'b0;
    wire phy_ready;
    reg  startup_rst = 1'b1;
    reg  soft_reset = 1'b0;
    wire core_rst = startup_rst || soft_reset;
    reg [1:0] ready_sync = 2'b00;
    integer ready_cycles = 0;

    initial begin
        wait (lock_left);
        #500;
        @(posedge clk50);
        phy_start <= 1'b1;
    end

    always @(posedge clk120) begin
        ready_sync <= {ready_sync[0], phy_ready};
        if (ready_sync[1])
            ready_cycles = ready_cycles + 1;
        if (ready_cycles > 4)
            startup_rst <= 1'b0;
    end

    // Frames
    reg whiten [0:64 * ORBIT - 1];
    reg [14:0] lfsr;
    integer step;

    initial begin
        lfsr = 15'h7FFF;
        for (step = 0; step < 64 * ORBIT; step = step + 1) begin
            whiten[step] = lfsr[14] ^ lfsr[13];
            lfsr = {lfsr[13:0], lfsr[14] ^ lfsr[13]};
        end
    end

    function [71:0] make_frame;
        input integer lane;
        input integer frame;
        integer n, j;
        reg [7:0] crc;
        reg [71:0] f;
        reg [31:0] h;
        begin
            n = frame % ORBIT;
            f = 72'd0;
            f[0] = n == 0;
            for (j = 1; j < 64; j = j + 1) begin
                h = frame * 32'h9E3779B1 + lane * 32'h85EBCA77 + j * 32'hC2B2AE3D;
                h = h ^ (h >> 15);
                h = h * 32'h2C1B3C6D;
                f[j] = h[17] ^ whiten[64 * n + j];
            end
            crc = 8'hFF;
            for (j = 0; j < 64; j = j + 1)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ f[j]) ? 8'h07 : 8'h00);
            for (j = 0; j < 8; j = j + 1)
                f[64 + j] = crc[7 - j];
            make_frame = f;
        end
    endfunction

    // Lane set-up
    //
    // Each lane is placed by the tap at which its bit edges meet the sampling
    // edges (edge_tap, in taps of 25 ps, repeating every bit). Lane 7 has its
    // edge just below the search tap 64, lane 8 has it on 64 with jitter, so
    // it cannot align there, and lanes 14 and 15 carry jitter.
    real    edge_tap [0:15];
    integer jitter_ps [0:15];
    real    phase [0:15];
    reg     dark [0:15];
    integer l;

    initial begin
        edge_tap[0] = 10.5;   edge_tap[1] = 20.5;   edge_tap[2] = 30.5;   edge_tap[3] = 40.5;
        edge_tap[4] = 43.9;   edge_tap[5] = 50.5;   edge_tap[6] = 58.5;   edge_tap[7] = 63.3;
        edge_tap[8] = 64.0;   edge_tap[9] = 66.5;   edge_tap[10] = 75.5;  edge_tap[11] = 82.5;
        edge_tap[12] = 5.5;   edge_tap[13] = 0.7;   edge_tap[14] = 35.5;  edge_tap[15] = 70.5;
        for (l = 0; l < 16; l = l + 1) begin
            jitter_ps[l] = 0;
            dark[l] = 1'b0;
        end
        jitter_ps[8] = 100;
        jitter_ps[14] = 60;
        jitter_ps[15] = 60;
    end

    // Time grid: clk120 cycle m starts at grid + m CYCLE, and bit p of every
    // lane is at its pin from grid + p BIT + phase, so nibble 17 of frame f
    // is at the pins in cycle 18 f + 17.
    real    grid;
    real    sample_time;
    reg     grid_set = 1'b0;
    reg [15:0] rx_p = 16'd0;
    localparam FIRST_FRAME = 2;

    function real wrap_bit;
        input real t;
        real r;
        begin
            r = t - BIT * $floor(t / BIT);
            wrap_bit = r;
        end
    endfunction

    // Phase that puts the lane's edge at the given tap
    function real phase_for;
        input real tap_edge;
        phase_for = wrap_bit(sample_time - grid - tap_edge * TAP);
    endfunction

    initial begin : grid_start
        real rise, fall;
        wait (!core_rst);
        #1000;
        @(posedge clk120);
        grid = $realtime;
        @(posedge left.eclk);
        rise = $realtime;
        @(negedge left.eclk);
        fall = $realtime;
        sample_time = rise;
        $display("grid %0.3f ns, edge clock rises %0.3f and falls %0.3f ns later", grid, rise - grid, fall - grid);
        check(fall - rise > BIT - 0.002 && fall - rise < BIT + 0.002, "edge clock samples every bit time");
        for (l = 0; l < 16; l = l + 1)
            phase[l] = phase_for(edge_tap[l]);
        grid_set = 1'b1;
    end

    function integer cycle_now;
        input dummy;
        cycle_now = $rtoi(($realtime - grid) / CYCLE + 1000.5) - 1000;
    endfunction

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : driver
            integer p;
            integer seed;
            integer offset;
            reg [71:0] f;
            real when;
            initial begin
                seed = 17 + g;
                wait (grid_set);
                p = 72 * FIRST_FRAME;
                f = make_frame(g, FIRST_FRAME);
                forever begin
                    when = grid + p * BIT + phase[g];
                    if (jitter_ps[g] != 0) begin
                        offset = {$random(seed)} % (2 * jitter_ps[g] + 1);
                        when = when + (offset - jitter_ps[g]) / 1000.0;
                    end
                    if (when > $realtime)
                        #(when - $realtime);
                    if (p % 72 == 0)
                        f = make_frame(g, p / 72);
                    rx_p[g] = dark[g] ? 1'b0 : f[p % 72];
                    p = p + 1;
                end
            end
        end
    endgenerate

    // Host side
    reg  [111:0] host_tap = 112'd0;
    reg          eye_auto = 1'b1;
    reg  [4:0]   eye_lane = 5'd0;
    reg          tap_write = 1'b0;
    reg          rescan_write = 1'b0;
    wire [15:0]  eye_status;
    integer      host_writes = 0;

    task write_tap;
        input integer lane;
        input integer value;
        begin
            @(posedge clk50);
            host_tap[7 * lane +: 7] <= value;
            eye_lane <= lane;
            tap_write <= 1'b1;
            @(posedge clk50);
            tap_write <= 1'b0;
            host_writes = host_writes + 1;
        end
    endtask

    task write_rescan;
        input integer lane;
        begin
            @(posedge clk50);
            eye_lane <= lane;
            rescan_write <= 1'b1;
            @(posedge clk50);
            rescan_write <= 1'b0;
            host_writes = host_writes + 1;
        end
    endtask

    task read_status;
        input integer lane;
        output [15:0] value;
        begin
            @(negedge clk50);
            eye_lane = lane;
            #1;
            value = eye_status;
        end
    endtask

    // Receivers
    wire [63:0]  nib_left;
    wire [15:0]  lane_scan;
    wire [31:0]  aligned, locked, rx_ok, check_strobe, check_ok;
    wire [127:0] rx_nib;

    rx_phy #(.SIDE(0)) left (
        .rx_p(rx_p), .eclk_src(eclk_left), .clk120(clk120), .rst120(core_rst),
        .clk50(clk50), .rst50(rst50), .pll_lock(lock_left), .phy_start(phy_start),
        .tap(host_tap), .eye_auto(eye_auto), .eye_lane(eye_lane), .tap_write(tap_write),
        .rescan_write(rescan_write), .eye_status(eye_status), .lane_aligned(aligned[15:0]),
        .lane_check(check_strobe[15:0]), .lane_check_ok(check_ok[15:0]), .lane_scan(lane_scan),
        .rx_nib(nib_left), .phy_ready(phy_ready)
    );

    // Event frame: fc is 17 in cycle 18 f + 17 + P_RX
    reg  [4:0] fc = 5'd0;
    reg  [9:0] fn = 10'd0;
    reg        fvalid = 1'b0;
    integer    m, ahead, read_frame = 0;

    always @(posedge clk120) begin
        if (grid_set) begin
            m = cycle_now(0);
            ahead = m + 18 * 1000 - P_RX;
            fc <= ahead % 18;
            fn <= (ahead / 18 - 1000) % ORBIT;
            read_frame <= ahead / 18 - 1000;
            fvalid <= m > 18 * FIRST_FRAME;
        end
    end

    link_rx #(.LAST_EVENT(ORBIT - 1)) links (
        .clk120(clk120), .rst({4{core_rst}}), .rx_nib_l(nib_left), .rx_nib_r(64'd0),
        .fc(fc), .fn(fn), .fn_zero(fn == 10'd0), .fvalid(fvalid), .lane_reset(32'd0), .lane_scan({16'd0, lane_scan}),
        .rx_nib(rx_nib), .rx_ok(rx_ok), .lane_locked(locked), .lane_aligned(aligned),
        .lane_check(check_strobe), .lane_check_ok(check_ok)
    );

    // Probes
    wire [6:0] taps_now [0:15];
    integer    arrival [0:15];
    reg [15:0] data_ok = 16'hFFFF;
    reg [15:0] event_ok = 16'h0000;
    reg [15:0] ever_unlocked = 16'h0000;
    reg        watch_locks = 1'b0;
    reg [71:0] expected;

    generate
        for (g = 0; g < 16; g = g + 1) begin : probe
            assign taps_now[g] = left.lane[g].delay.taps;
            initial arrival[g] = -1;
            always @(posedge clk120)
                if (grid_set && links.group[g / 8].lane[g].receiver.frame_end)
                    arrival[g] = (4 * (cycle_now(0) - 17) + 72 * 1000) % 72;
        end
    endgenerate

    always @(posedge clk120) begin
        if (grid_set && fvalid) begin
            for (l = 0; l < 16; l = l + 1) begin
                expected = make_frame(l, read_frame);
                if (rx_nib[4 * l +: 4] !== expected[4 * fc +: 4])
                    data_ok[l] = 1'b0;
            end
            if (fc == 5'd17) begin
                event_ok = rx_ok[15:0] & data_ok;
                data_ok = 16'hFFFF;
            end
        end
        if (watch_locks)
            ever_unlocked = ever_unlocked | ~locked[15:0];
    end

    // Trace of one lane with +trace_lane=N
    integer trace_lane = -1;
    reg [3:0] trace_last = 4'd0;

    initial if (!$value$plusargs("trace_lane=%d", trace_lane)) trace_lane = -1;

    always @(posedge clk120)
        if (trace_lane >= 0 && {aligned[trace_lane], locked[trace_lane], lane_scan[trace_lane], rx_ok[trace_lane]} != trace_last) begin
            trace_last = {aligned[trace_lane], locked[trace_lane], lane_scan[trace_lane], rx_ok[trace_lane]};
            $display("%0.1f ns lane %0d: aligned %b locked %b scan %b rx_ok %b tap %0d", $realtime, trace_lane,
                     trace_last[3], trace_last[2], trace_last[1], trace_last[0], taps_now[trace_lane]);
        end

    // Expected outcome of the centring rule
    //
    // A probe passes when it lies in the eye of the search tap and more than
    // band taps from its edges. The scan starts at the search tap and keeps
    // the passing probes next to it, 4 taps apart and clipped to 0 and 127.
    function integer eye_index;
        input real tap_value;
        input real tap_edge;
        eye_index = $rtoi($floor((tap_value - tap_edge) / TAPS_PER_BIT));
    endfunction

    function real edge_distance;
        input real tap_value;
        input real tap_edge;
        real r;
        begin
            r = (tap_value - tap_edge) - TAPS_PER_BIT * $floor((tap_value - tap_edge) / TAPS_PER_BIT);
            edge_distance = r < TAPS_PER_BIT - r ? r : TAPS_PER_BIT - r;
        end
    endfunction

    function probe_passes;
        input integer tap_value;
        input integer start;
        input real tap_edge;
        input real band;
        probe_passes = eye_index(tap_value, tap_edge) == eye_index(start, tap_edge)
                       && edge_distance(tap_value, tap_edge) > band;
    endfunction

    task rule_eye;
        input integer start;
        input real tap_edge;
        input real band;
        output integer low;
        output integer high;
        integer t;
        reg more;
        begin
            low = start;
            more = 1'b1;
            while (more && low > 0) begin
                t = low >= 4 ? low - 4 : 0;
                if (probe_passes(t, start, tap_edge, band)) low = t;
                else more = 1'b0;
            end
            high = start;
            more = 1'b1;
            while (more && high < 127) begin
                t = high > 123 ? 127 : high + 4;
                if (probe_passes(t, start, tap_edge, band)) high = t;
                else more = 1'b0;
            end
        end
    endtask

    // Checks one lane's status against the rule, from the search tap that aligns
    task check_centre;
        input integer lane;
        input [8 * 32 - 1:0] when;
        reg [15:0] status;
        integer start, low0, high0, low1, high1, centre, width, lo_c, hi_c;
        real band;
        begin
            read_status(lane, status);
            centre = status[6:0];
            width = status[13:7];
            band = jitter_ps[lane] / 1000.0 / TAP + 0.5;
            start = edge_distance(64, edge_tap[lane]) > band ? 64 : 32;
            rule_eye(start, edge_tap[lane], 0.0, low0, high0);

            // A cut eye from 32 narrower than 63 taps is turned down, and the
            // scan from 96 that follows is kept
            if (start == 32 && low0 == 0 && high0 - low0 < 63) begin
                start = 96;
                rule_eye(start, edge_tap[lane], 0.0, low0, high0);
            end
            rule_eye(start, edge_tap[lane], band, low1, high1);
            lo_c = (low0 + high1) / 2;
            hi_c = (low1 + high0) / 2;
            $display("lane %2d %0s: edge %5.1f, start %0d, centre %0d (rule %0d to %0d), width %0d (rule %0d to %0d), %0.1f taps from the edge",
                     lane, when, edge_tap[lane], start, centre, lo_c, hi_c, width, high1 - low1, high0 - low0,
                     edge_distance(centre, edge_tap[lane]));
            check(status[15:14] == 2'd2, {"lane centred ", when});
            check(centre >= lo_c && centre <= hi_c, {"centre follows the rule ", when});
            check(width >= high1 - low1 && width <= high0 - low0, {"eye width follows the rule ", when});
            check(edge_distance(centre, edge_tap[lane]) >= MARGIN_TAPS, {"centre keeps its margin to the edges ", when});
            check(taps_now[lane] == centre, {"delay set to the centre ", when});
        end
    endtask

    // Lane states as the status register shows them, and the scan times
    reg  [1:0] seen_state [0:15];
    integer    scans [0:15];
    real       scan_start [0:15];
    real       longest_scan = 0.0;
    reg  [1:0] state_now;
    reg  [1:0] request_now;

    initial begin : state_watch
        integer lane;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            seen_state[lane] = 2'd0;
            scans[lane] = 0;
            scan_start[lane] = 0.0;
        end
        wait (!rst50);
        forever begin
            @(posedge clk50);
            for (lane = 0; lane < 16; lane = lane + 1) begin
                request_now = left.centring.request[lane];
                state_now = request_now[1] || !left.centring.host_auto ? 2'd3
                          : left.centring.scanning && left.centring.lane == lane ? 2'd1
                          : left.centring.centred[lane] && !request_now[0] ? 2'd2 : 2'd0;
                if (state_now == 2'd1 && seen_state[lane] != 2'd1) begin
                    scan_start[lane] = $realtime;
                    scans[lane] = scans[lane] + 1;
                end
                if (state_now != 2'd1 && seen_state[lane] == 2'd1 && $realtime - scan_start[lane] > longest_scan)
                    longest_scan = $realtime - scan_start[lane];
                seen_state[lane] = state_now;
            end
        end
    end

    // Frame checks of each probe
    //
    // A probe ends at the sixth check of the held lane (2 skipped, 4 checked),
    // or sooner at a failing checked frame, since its outcome is known there.
    // The count starts in the cycle after the request first shows in clk120
    // and ends before the acknowledge, which trails the last check by 1 or 2
    // cycles. About half the probes see a check in the request cycle itself,
    // and it is not counted, since that frame ended before the request came.
    // A probe whose request drops without an acknowledge is abandoned.
    localparam PROBE_SKIPPED = 2;
    localparam PROBE_CHECKS = 6;

    wire request120 = left.centring.req_sync[1];
    wire acknowledge120 = left.centring.probe_ack;

    reg        probe_open = 1'b0;
    reg        request_before = 1'b0;
    reg        probe_good;
    reg        probe_outcome = 1'b0;
    reg [15:0] probe_lanes = 16'd0;
    integer    probe_lane = 0;
    integer    probe_count = 0;
    integer    first_failure = 0;
    integer    probes_judged = 0;
    integer    probes_passing = 0;
    integer    probes_abandoned = 0;
    integer    request_checks = 0;
    integer    ended_after [0:PROBE_CHECKS];

    // Core reset placed on a passing probe above the search tap
    //
    // Once armed for a lane, the monitor waits for the last check of such a
    // probe and asserts soft_reset reset_offset cycles later, for 2 us.
    // reset_with_ack records whether the acknowledge was up as the reset
    // took effect.
    reg        reset_armed = 1'b0;
    reg        reset_fired = 1'b0;
    reg        reset_done = 1'b0;
    reg        reset_with_ack = 1'b0;
    integer    reset_lane = 0;
    integer    reset_offset = 0;
    integer    reset_wait = 0;
    integer    reset_hold = 0;
    integer    reset_tap = 0;
    reg  [6:0] scan_tap [0:15];
    reg  [15:0] held_before = 16'd0;

    always @(posedge clk120) begin : scan_taps
        integer k;
        for (k = 0; k < 16; k = k + 1)
            if (lane_scan[k] && !held_before[k])
                scan_tap[k] = taps_now[k];
        held_before = lane_scan;
    end

    initial begin : probe_tally
        integer n;
        for (n = 0; n <= PROBE_CHECKS; n = n + 1)
            ended_after[n] = 0;
    end

    always @(posedge clk120) begin : probe_monitor
        integer k, slot;

        if (reset_wait > 0) begin
            reset_wait = reset_wait - 1;
            if (reset_wait == 0)
                soft_reset <= 1'b1;
        end
        if (soft_reset) begin
            if (reset_hold == 240)
                reset_with_ack = acknowledge120;
            reset_hold = reset_hold - 1;
            if (reset_hold == 0) begin
                soft_reset <= 1'b0;
                reset_done = 1'b1;
            end
        end

        if (core_rst) begin
            probe_open = 1'b0;
        end else if (probe_open && acknowledge120) begin
            probe_good = probe_count == PROBE_CHECKS
                         || (first_failure != 0 && probe_count == first_failure);
            probe_good = probe_good && lane_scan == probe_lanes && probe_lane >= 0;
            if (!probe_good)
                $display("probe of lane %0d: %0d frame checks, first failing check %0d, held lanes 0x%04h",
                         probe_lane, probe_count, first_failure, lane_scan);
            check(probe_good, "probe takes 2 skipped and 4 checked frames of the held lane");
            probes_judged = probes_judged + 1;
            if (first_failure == 0)
                probes_passing = probes_passing + 1;
            probe_outcome = first_failure == 0;
            slot = probe_count < PROBE_CHECKS ? probe_count : PROBE_CHECKS;
            ended_after[slot] = ended_after[slot] + 1;
            probe_open = 1'b0;
        end else if (probe_open && !request120) begin
            probes_abandoned = probes_abandoned + 1;
            probe_open = 1'b0;
        end else if (probe_open) begin
            if ((check_strobe[15:0] & probe_lanes) != 16'd0) begin
                probe_count = probe_count + 1;
                if (probe_count > PROBE_SKIPPED && probe_count <= PROBE_CHECKS && first_failure == 0
                    && (check_ok[15:0] & probe_lanes) == 16'd0)
                    first_failure = probe_count;
                if (reset_armed && probe_lane == reset_lane && probe_count == PROBE_CHECKS && first_failure == 0
                    && taps_now[probe_lane] > scan_tap[probe_lane] && taps_now[probe_lane] != 7'd127) begin
                    reset_armed = 1'b0;
                    reset_fired = 1'b1;
                    reset_tap = taps_now[probe_lane];
                    reset_hold = 240;
                    if (reset_offset == 0)
                        soft_reset <= 1'b1;
                    else
                        reset_wait = reset_offset;
                end
            end
        end else if (request120 && !request_before && !acknowledge120) begin
            probe_open = 1'b1;
            probe_lanes = lane_scan;
            probe_lane = -1;
            for (k = 0; k < 16; k = k + 1)
                if (lane_scan == 16'd1 << k)
                    probe_lane = k;
            probe_count = 0;
            first_failure = 0;
            if ((check_strobe[15:0] & lane_scan) != 16'd0)
                request_checks = request_checks + 1;
        end
        request_before = request120;
    end

    // Probe outcome as the engine takes it
    //
    // The outcome is latched as the acknowledge rises in clk120 and compared
    // with what the engine records when it leaves its probe state for its
    // decision. A take with no acknowledge since the last one is a fault too.
    // State codes of the engine, as eye_scan numbers them. A renumbering
    // leaves takes at 0, and the check fails.
    localparam [2:0] ENGINE_PROBE = 3'd4;
    localparam [2:0] ENGINE_DECIDE = 3'd5;

    reg       ack_before = 1'b0;
    reg       ack_outcome = 1'b0;
    reg       ack_fresh = 1'b0;
    reg [2:0] engine_before = 3'd0;
    integer   takes = 0;
    integer   take_faults = 0;

    always @(posedge clk120) begin
        if (acknowledge120 && !ack_before) begin
            ack_outcome = left.centring.probe_pass;
            ack_fresh = 1'b1;
        end
        ack_before = acknowledge120;
    end

    always @(posedge clk50) begin
        if (left.centring.state == ENGINE_DECIDE && engine_before == ENGINE_PROBE) begin
            takes = takes + 1;
            if (!ack_fresh || left.centring.pass != ack_outcome) begin
                take_faults = take_faults + 1;
                $display("%0.1f ns: engine records probe of lane %0d at tap %0d as %0s, acknowledge gave %0s",
                         $realtime, left.centring.lane, left.centring.tap, left.centring.pass ? "passing" : "failing",
                         !ack_fresh ? "nothing" : ack_outcome ? "passing" : "failing");
            end
            ack_fresh = 1'b0;
        end
        engine_before = left.centring.state;
    end

    // Outcome taken by the engine
    //
    // The engine must score a probe exactly as its frame checks went, also
    // when a core reset clears the probe while the acknowledge is on its way.
    reg engine_probing = 1'b0;

    always @(posedge clk50) begin
        if (engine_probing && left.centring.state == 3'd5)
            check(left.centring.pass == probe_outcome, "engine takes the outcome of the acknowledged probe");
        engine_probing <= left.centring.state == 3'd4;
    end

    task wait_state;
        input integer lane;
        input [1:0] wanted;
        input real limit;
        output ok;
        real start;
        begin
            start = $realtime;
            while (seen_state[lane] != wanted && $realtime - start < limit)
                @(posedge clk50);
            ok = seen_state[lane] == wanted;
        end
    endtask

    task wait_locked;
        input [15:0] lanes;
        input real limit;
        output ok;
        real start;
        begin
            start = $realtime;
            while ((locked[15:0] & lanes) != lanes && $realtime - start < limit)
                @(posedge clk120);
            ok = (locked[15:0] & lanes) == lanes;
        end
    endtask

    task check_events;
        input [15:0] lanes;
        input [8 * 48 - 1:0] name;
        reg [15:0] all_ok;
        integer i;
        begin
            all_ok = 16'hFFFF;
            for (i = 0; i < 20; i = i + 1) begin
                @(posedge clk120);
                while (fc != 5'd17)
                    @(posedge clk120);
                @(posedge clk120);
                all_ok = all_ok & event_ok;
            end
            check((all_ok & lanes) == lanes, name);
        end
    endtask

    // Sequence
    integer i, lane, writes_before, centre_before, offset, reset_faults, resets_with_ack;
    reg ok;
    reg [15:0] status, status_before;
    real t_dark, t_back;

    initial begin
        wait (grid_set);

        // Start-up: every lane automatic, no host access
        for (i = 0; i < 16; i = i + 1) begin
            wait_state(i, 2'd2, 1_500_000.0, ok);
            check(ok, "lane centred after start-up");
        end
        wait_locked(16'hFFFF, ORBIT * 150.0 + 1000.0, ok);
        check(ok, "every lane locked after start-up");
        $display("start-up: lanes locked at %0.1f us, longest scan %0.1f us", $realtime / 1000.0, longest_scan / 1000.0);
        check(host_writes == 0, "start-up without host access");
        for (i = 0; i < 16; i = i + 1)
            check_centre(i, "at start-up");
        check(longest_scan > 0.0 && longest_scan <= SCAN_LIMIT_NS, "every scan within its time");
        check_events(16'hFFFF, "rx_ok and data on every lane for 20 events");

        $write("arrival at rx_nib after the pins, in quarter cycles:");
        ok = 1'b1;
        for (i = 0; i < 16; i = i + 1) begin
            $write(" %0d", arrival[i]);
            if (arrival[i] < 0 || arrival[i] > 4 * P_RX)
                ok = 1'b0;
        end
        $display("");
        check(ok, "every centred lane reaches rx_nib within P_RX");

        // Lane 2 goes dark, comes back half a bit later
        writes_before = host_writes;
        watch_locks = 1'b1;
        ever_unlocked = 16'h0000;
        read_status(2, status);
        centre_before = status[6:0];
        t_dark = $realtime;
        dark[2] = 1'b1;
        wait_state(2, 2'd0, LOSS_LIMIT_NS, ok);
        check(ok, "lost lane waits within its time");
        #(20_000.0);
        edge_tap[2] = 72.5;
        jitter_ps[2] = 60;
        phase[2] = phase_for(edge_tap[2]);
        $display("lane 2 back at %0.1f us, edge moved from 30.5 to 72.5 taps, old centre %0d",
                 $realtime / 1000.0, centre_before);
        check(edge_distance(centre_before, edge_tap[2]) < 2.0, "old centre now sits on an edge");
        dark[2] = 1'b0;
        t_back = $realtime;
        wait_state(2, 2'd1, RETURN_LIMIT_NS, ok);
        check(ok, "returned lane is rescanned");
        wait_state(2, 2'd2, RETURN_LIMIT_NS - ($realtime - t_back), ok);
        check(ok, "returned lane centred within its time");
        $display("lane 2 centred %0.1f us after its return", ($realtime - t_back) / 1000.0);
        check_centre(2, "after its return");
        wait_locked(16'h0004, ORBIT * 150.0 + 1000.0, ok);
        check(ok, "returned lane locks within one orbit");
        check_events(16'hFFFF, "rx_ok and data on every lane after the return");
        check((ever_unlocked & 16'hFFFB) == 16'h0000, "other lanes stay locked");
        check(host_writes == writes_before, "return without host access");
        check(arrival[2] >= 0 && arrival[2] <= 4 * P_RX, "returned lane reaches rx_nib within P_RX");

        // Host moves lane 5 inside its eye, then returns it
        read_status(5, status);
        centre_before = status[6:0];
        ever_unlocked = 16'h0000;
        write_tap(5, centre_before + 8);
        wait_state(5, 2'd3, 200.0, ok);
        check(ok, "DELAY_TAP write puts the lane in manual mode");
        #(2_000.0);
        check(taps_now[5] == centre_before + 8, "manual lane follows DELAY_TAP");
        check(ever_unlocked == 16'h0000, "a manual step inside the eye keeps every lane locked");
        write_rescan(5);
        wait_state(5, 2'd2, HOST_LIMIT_NS, ok);
        check(ok, "returned manual lane is rescanned");
        check_centre(5, "after manual mode");
        wait_locked(16'h0020, ORBIT * 150.0 + 1000.0, ok);
        check(ok, "lane 5 locks again");

        // DELAY_TAP written while the lane's scan runs
        read_status(6, status);
        centre_before = status[6:0];
        write_rescan(6);
        wait_state(6, 2'd1, HOST_LIMIT_NS, ok);
        check(ok, "lane 6 scan started");
        #(3_000.0);
        write_tap(6, centre_before);
        t_back = $realtime;
        wait_state(6, 2'd3, 100.0, ok);
        check(ok, "DELAY_TAP write during the scan makes the lane manual");
        while ((taps_now[6] != centre_before || lane_scan[6]) && $realtime - t_back < 10_000.0)
            @(posedge clk50);
        check(taps_now[6] == centre_before && lane_scan[6] == 1'b0, "lane 6 released at the written tap within 10 us");
        wait_locked(16'h0040, ORBIT * 150.0 + 2000.0, ok);
        check(ok, "lane 6 locks at the written tap");

        // Rescan asked during a scan: a second scan follows
        i = scans[9];
        write_rescan(9);
        wait_state(9, 2'd1, HOST_LIMIT_NS, ok);
        #(5_000.0);
        write_rescan(9);
        wait_state(9, 2'd2, 2 * HOST_LIMIT_NS, ok);
        check(ok && scans[9] == i + 2, "rescan asked during a scan gives one more scan");
        check_centre(9, "after two scans");
        wait_locked(16'h0200, ORBIT * 150.0 + 1000.0, ok);
        check(ok, "lane 9 locks again");

        // Automatic mode off and on. Lane 7 goes to the last tap, inside its
        // eye, to show that the longest delay keeps a lane within P_RX.
        for (i = 0; i < 16; i = i + 1)
            host_tap[7 * i +: 7] = taps_now[i];
        host_tap[7 * 7 +: 7] = 7'd127;
        ever_unlocked = 16'h0000;
        @(posedge clk50);
        eye_auto <= 1'b0;
        #(8_000.0);
        ok = 1'b1;
        for (i = 0; i < 16; i = i + 1)
            if (seen_state[i] != 2'd3 || taps_now[i] != host_tap[7 * i +: 7])
                ok = 1'b0;
        check(ok, "every lane manual at its DELAY_TAP with automatic mode off");
        check(ever_unlocked == 16'h0000, "lanes stay locked when automatic mode goes off");
        arrival[7] = -1;
        #(2_000.0);
        $display("lane 7 at tap %0d reaches rx_nib %0d quarter cycles after the pins", taps_now[7], arrival[7]);
        check(arrival[7] >= 0 && arrival[7] <= 4 * P_RX, "a lane at tap 127 reaches rx_nib within P_RX");
        @(posedge clk50);
        eye_auto <= 1'b1;
        #(2_000.0);
        for (i = 0; i < 16; i = i + 1)
            if (i != 6) begin
                wait_state(i, 2'd2, 1_000_000.0, ok);
                check(ok, "automatic lanes rescanned when automatic mode returns");
            end
        check(seen_state[6] == 2'd3, "lane 6 stays manual");
        for (i = 0; i < 16; i = i + 1)
            if (i != 6)
                check_centre(i, "after automatic mode returns");
        wait_locked(16'hFFFF, ORBIT * 150.0 + 2000.0, ok);
        check(ok, "every lane locked at the end");

        // Core reset in each cycle around the acknowledge of a passing probe
        // above the search tap. The scan must end without taking the probe
        // as failed, so EYE_STATUS keeps the last completed scan.
        // Every lane scans again after each reset, and a rescan of lane 0
        // starts the first.
        reset_faults = 0;
        resets_with_ack = 0;
        write_rescan(0);
        for (offset = 0; offset <= 12; offset = offset + 1) begin
            reset_fired = 1'b0;
            reset_done = 1'b0;
            while (!reset_fired) begin
                t_back = $realtime;
                while (lane_scan == 16'd0 && $realtime - t_back < RETURN_LIMIT_NS)
                    @(posedge clk120);
                if (lane_scan == 16'd0) begin
                    $display("reset %0d: no scan within %0.1f us", offset, RETURN_LIMIT_NS / 1000.0);
                    reset_faults = reset_faults + 1;
                    write_rescan(0);
                end
                for (i = 0; i < 16; i = i + 1)
                    if (lane_scan[i])
                        lane = i;
                read_status(lane, status_before);
                reset_lane = lane;
                reset_offset = offset;
                reset_armed = 1'b1;
                while (!reset_fired && lane_scan[lane])
                    @(posedge clk120);
                reset_armed = 1'b0;
            end
            wait (reset_done);
            t_back = $realtime;
            read_status(lane, status);
            while (status[15:14] == 2'd1 && $realtime - t_back < 50_000.0)
                read_status(lane, status);
            if (reset_with_ack)
                resets_with_ack = resets_with_ack + 1;
            if ($test$plusargs("trace_resets"))
                $display("reset %0d cycles after the last check of lane %0d at tap %0d, acknowledge %0s",
                         offset, lane, reset_tap, reset_with_ack ? "up" : "down");
            if (status[15:14] == 2'd1 || status[13:0] != status_before[13:0]) begin
                reset_faults = reset_faults + 1;
                $display("reset %0d cycles after the last check of lane %0d at tap %0d, acknowledge %0s: state %0d, centre %0d width %0d, before centre %0d width %0d",
                         offset, lane, reset_tap, reset_with_ack ? "up" : "down", status[15:14],
                         status[6:0], status[13:7], status_before[6:0], status_before[13:7]);
            end
        end
        $display("core resets around a probe acknowledge: 13, %0d with the acknowledge up, %0d wrong",
                 resets_with_ack, reset_faults);
        check(reset_faults == 0, "core reset at a probe keeps the last completed scan in EYE_STATUS");
        $display("probe outcomes taken by the engine: %0d, %0d not as acknowledged", takes, take_faults);
        check(takes > 0 && take_faults == 0, "engine records each probe as its acknowledge gave it");

        $display("probes: %0d judged, %0d passing, %0d abandoned, %0d with a check in the request cycle",
                 probes_judged, probes_passing, probes_abandoned, request_checks);
        $display("probes ended after 3, 4, 5 and 6 or more frame checks: %0d %0d %0d %0d, after fewer: %0d",
                 ended_after[3], ended_after[4], ended_after[5], ended_after[6],
                 ended_after[0] + ended_after[1] + ended_after[2]);
        check(probes_passing > 0 && probes_judged > probes_passing, "passing and failing probes seen");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tb_eye_scan failed");
        $finish;
    end

    initial begin
        #4_000_000;
        $display("FAIL: time-out, aligned 0x%04h locked 0x%04h", aligned[15:0], locked[15:0]);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_eye_scan timed out");
    end

endmodule
