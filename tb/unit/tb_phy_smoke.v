`timescale 1ns / 1ps

// Receive and transmit paths at the pins, with the ECP5 clock and I/O models
module tb_phy_smoke;

    localparam P_RX = 6;
    localparam P_TX = 2;
    localparam ORBIT = 40;
    localparam real CYCLE = 25.0 / 3.0;
    localparam real BIT = 25.0 / 12.0;

    integer passed = 0;
    integer failed = 0;

    task check;
        input condition;
        input [8 * 80 - 1:0] name;
        begin
            if (condition === 1'b1) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL at %0t: %0s", $time, name);
            end
        end
    endtask

    // Run settings
    integer rx_phase_ps;
    integer shift_bits;
    integer core_wait;
    real    rx_phase;

    initial begin
        if (!$value$plusargs("rx_phase_ps=%d", rx_phase_ps)) rx_phase_ps = 521;
        if (!$value$plusargs("shift_bits=%d", shift_bits)) shift_bits = 0;
        if (!$value$plusargs("core_wait=%d", core_wait)) core_wait = 0;
        rx_phase = rx_phase_ps / 1000.0;

        // The tap check moves every delay by up to 0.6 ns, which must not
        // carry a bit edge across the sampling edge.
        if (rx_phase_ps < 0 || rx_phase_ps > 1400) begin
            $display("rx_phase_ps must lie in 0 to 1400");
            $fatal(1, "tb_phy_smoke settings");
        end
        $display("rx_phase %0d ps, lanes %0d bits later, core reset released %0d cycles after the gearing",
                 rx_phase_ps, shift_bits, core_wait);
    end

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
    reg phy_start = 1'b0;
    wire ready_left, ready_right;
    wire phy_ready = ready_left && ready_right;
    reg  core_rst = 1'b1;
    reg [1:0] ready_sync = 2'b00;
    integer ready_cycles = 0;

    initial begin
        wait (lock_left && lock_right);
        #500;
        @(posedge clk50);
        phy_start <= 1'b1;
    end

    always @(posedge clk120) begin
        ready_sync <= {ready_sync[0], phy_ready};
        if (ready_sync[1])
            ready_cycles = ready_cycles + 1;
        if (ready_cycles > core_wait + 4)
            core_rst <= 1'b0;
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

    // Lane earliness in bits. Lanes 0 and 16 are the latest that must be
    // read, lanes 15 and 31 the earliest.
    integer early [0:31];
    integer l;

    initial begin
        for (l = 0; l < 8; l = l + 1) begin
            early[l] = l;
            early[16 + l] = l;
        end
        for (l = 8; l < 15; l = l + 1) begin
            early[l] = 13 * (l - 7);
            early[16 + l] = 13 * (l - 7) + 4;
        end
        early[15] = 96;
        early[31] = 96;
    end

    // Time grid: clk120 cycle m starts at grid + m CYCLE. Bit p of every lane
    // is at its pin from grid + (p + shift_bits - early) BIT + rx_phase, so
    // nibble 17 of frame f of a lane with no earliness is at the pins in
    // cycle 18 f + 17.
    real    grid;
    reg     grid_set = 1'b0;
    reg [31:0] rx_p = 32'd0;
    localparam FIRST_FRAME = 2;

    initial begin
        wait (!core_rst);
        #1000;
        @(posedge clk120);
        grid = $realtime;
        grid_set = 1'b1;
    end

    function integer cycle_now;
        input dummy;
        cycle_now = $rtoi(($realtime - grid) / CYCLE + 1000.5) - 1000;
    endfunction

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : driver
            integer p;
            reg [71:0] f;
            initial begin
                wait (grid_set);
                p = 72 * FIRST_FRAME;
                f = make_frame(g, FIRST_FRAME);
                forever begin
                    #(grid + (p + shift_bits - early[g]) * BIT + rx_phase - $realtime);
                    if (p % 72 == 0)
                        f = make_frame(g, p / 72);
                    rx_p[g] = f[p % 72];
                    p = p + 1;
                end
            end
        end
    endgenerate

    // Receivers
    wire [63:0] nib_left, nib_right;

    reg  [223:0] tap = 224'd0;

    // Eye scan off, so every delay follows tap as its DELAY_TAP
    rx_phy #(.SIDE(0)) left (
        .rx_p(rx_p[15:0]), .eclk_src(eclk_left), .clk120(clk120), .rst120(core_rst),
        .clk50(clk50), .rst50(rst50), .pll_lock(lock_left), .phy_start(phy_start),
        .tap(tap[111:0]), .eye_auto(1'b0), .eye_lane(5'd0), .tap_write(1'b0), .rescan_write(1'b0),
        .eye_status(), .lane_aligned(16'd0), .lane_check(16'd0), .lane_check_ok(16'd0), .lane_scan(),
        .rx_nib(nib_left), .phy_ready(ready_left)
    );

    rx_phy #(.SIDE(1)) right (
        .rx_p(rx_p[31:16]), .eclk_src(eclk_right), .clk120(clk120), .rst120(core_rst),
        .clk50(clk50), .rst50(rst50), .pll_lock(lock_right), .phy_start(phy_start),
        .tap(tap[223:112]), .eye_auto(1'b0), .eye_lane(5'd0), .tap_write(1'b0), .rescan_write(1'b0),
        .eye_status(), .lane_aligned(16'd0), .lane_check(16'd0), .lane_check_ok(16'd0), .lane_scan(),
        .rx_nib(nib_right), .phy_ready(ready_right)
    );

    // Delay taps reached by the DELAYF models
    wire [6:0] taps_now [0:31];

    generate
        for (g = 0; g < 16; g = g + 1) begin : tap_probe
            assign taps_now[g] = left.lane[g].delay.taps;
            assign taps_now[16 + g] = right.lane[g].delay.taps;
        end
    endgenerate

    task check_taps;
        input [8 * 80 - 1:0] name;
        integer lane;
        reg     same;
        begin
            same = 1'b1;
            for (lane = 0; lane < 32; lane = lane + 1)
                if (taps_now[lane] !== tap[7 * lane +: 7]) begin
                    same = 1'b0;
                    $display("lane %0d at tap %0d, target %0d", lane, taps_now[lane], tap[7 * lane +: 7]);
                end
            check(same, name);
        end
    endtask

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

    wire [127:0] rx_nib;
    wire [31:0]  rx_ok, locked, aligned;

    link_rx #(.LAST_EVENT(ORBIT - 1)) links (
        .clk120(clk120), .rst(core_rst), .rx_nib_l(nib_left), .rx_nib_r(nib_right),
        .fc(fc), .fn(fn), .fn_zero(fn == 10'd0), .fvalid(fvalid), .lane_reset(32'd0), .lane_scan(32'd0), .rx_nib(rx_nib),
        .rx_ok(rx_ok), .lane_locked(locked), .lane_aligned(aligned), .lane_check(), .lane_check_ok()
    );

    // Arrival of each lane: the last aligned nibble of a frame is in lane_rx
    // at frame_end, and rx_nib could show it one cycle later. In quarter
    // cycles from the cycle in which it was at the pins.
    integer arrival [0:31];

    generate
        for (g = 0; g < 32; g = g + 1) begin : probe
            initial arrival[g] = -1;
            always @(posedge clk120)
                if (grid_set && links.group[g / 8].lane[g].receiver.frame_end)
                    arrival[g] = (4 * (cycle_now(0) - 17) + early[g] - shift_bits + 72 * 1000) % 72;
        end
    endgenerate

    // Data and rx_ok of every lane against the frames
    reg  [31:0] data_ok = 32'hFFFF_FFFF;
    reg  [31:0] event_ok;
    integer     events = 0;
    integer     expect_frame;
    reg  [71:0] expected;

    always @(posedge clk120) begin
        if (grid_set && fvalid) begin
            for (l = 0; l < 32; l = l + 1) begin
                expected = make_frame(l, read_frame);
                if (rx_nib[4 * l +: 4] !== expected[4 * fc +: 4])
                    data_ok[l] = 1'b0;
            end
            if (fc == 5'd17) begin
                event_ok = rx_ok & data_ok;
                data_ok = 32'hFFFF_FFFF;
                events = events + 1;
            end
        end
    end

    // Transmit path. Bit k of the nibble that tx_nib presents in cycle m
    // must be at the pin from grid + (m + P_TX) CYCLE + k BIT for one bit.
    reg  [23:0] tx_nib = 24'd0;
    reg  [23:0] tx_history [0:63];
    wire [5:0]  tx_p;
    integer     tx_cycle;
    reg [31:0]  tx_hash;

    always @(posedge clk120) begin
        if (grid_set) begin
            tx_cycle = cycle_now(0);
            tx_hash = tx_cycle * 32'h9E3779B1;
            tx_hash = tx_hash ^ (tx_hash >> 13);
            tx_nib <= tx_hash[23:0];
            tx_history[tx_cycle % 64] = tx_hash[23:0];
        end
    end

    tx_phy serializers (
        .clk120(clk120), .clk240(clk240), .rst(core_rst), .hold_async(core_rst), .tx_nib(tx_nib), .tx_p(tx_p)
    );

    integer tx_errors = 0;
    integer tx_checked = 0;
    reg     tx_run = 1'b0;

    // Each bit is sampled 20 ps after it should start and 20 ps before it
    // should end, which catches any offset from exactly P_TX cycles.
    initial begin : tx_check
        integer n, q, c;
        wait (tx_run);
        n = 4 * (cycle_now(0) + 4);
        repeat (4 * 18 * 10) begin
            c = n / 4 - P_TX;
            #(grid + n * BIT + 0.02 - $realtime);
            for (q = 0; q < 6; q = q + 1)
                if (tx_p[q] !== tx_history[c % 64][4 * q + n % 4])
                    tx_errors = tx_errors + 1;
            #(BIT - 0.04);
            for (q = 0; q < 6; q = q + 1)
                if (tx_p[q] !== tx_history[c % 64][4 * q + n % 4])
                    tx_errors = tx_errors + 1;
            tx_checked = tx_checked + 1;
            n = n + 1;
        end
        tx_run = 1'b0;
    end

    // Sequence
    integer i, low, high, all_ok;
    reg [31:0] window_lanes;

    initial begin
        window_lanes = 32'hFFFF_FFFF;
        for (i = 0; i < 32; i = i + 1)
            if (early[i] < shift_bits)
                window_lanes[i] = 1'b0;

        wait (grid_set);
        tx_run = 1'b1;
        wait ((locked & window_lanes) == window_lanes);
        $display("lanes locked at %0.1f ns: 0x%08h", $realtime, locked);
        repeat (3 * 18) @(posedge clk120);

        all_ok = 32'hFFFF_FFFF;
        for (i = 0; i < 20; i = i + 1) begin
            @(posedge clk120);
            while (fc != 5'd17)
                @(posedge clk120);
            @(posedge clk120);
            all_ok = all_ok & event_ok;
        end
        check((all_ok & window_lanes) == window_lanes, "rx_ok and data on every lane in the window for 20 events");
        check((locked & window_lanes) == window_lanes, "every lane in the window stays locked");

        low = 1000;
        high = -1;
        for (i = 0; i < 32; i = i + 1) begin
            if (arrival[i] < low) low = arrival[i];
            if (arrival[i] > high) high = arrival[i];
        end
        $display("arrival at rx_nib after the pins, in quarter cycles, lanes 0 to 31:");
        for (i = 0; i < 32; i = i + 1)
            $write(" %0d", arrival[i]);
        $display("");
        $display("P_rx of the latest lanes: %0d.%0d and %0d.%0d cycles, range %0d.%0d to %0d.%0d",
                 arrival[0] / 4, 25 * (arrival[0] % 4), arrival[16] / 4, 25 * (arrival[16] % 4),
                 low / 4, 25 * (low % 4), high / 4, 25 * (high % 4));
        check(arrival[0] >= 0 && arrival[0] <= 4 * P_RX && arrival[16] <= 4 * P_RX,
              "latest lanes reach rx_nib within P_RX");

        // Taps up by 3 to 24, then down to 2, with traffic running. The
        // controller serves a lane every 64 clk50 cycles.
        for (i = 0; i < 32; i = i + 1)
            tap[7 * i +: 7] = 3 + (5 * i) % 22;
        #(64 * 20.0 * 26);
        check_taps("delays reach their taps going up");
        for (i = 0; i < 32; i = i + 1)
            tap[7 * i +: 7] = 2;
        #(64 * 20.0 * 26);
        check_taps("delays reach their taps going down");
        check((locked & window_lanes) == window_lanes, "lanes keep their lock while taps move");

        wait (!tx_run);
        $display("transmit: %0d bit times checked at P_TX = %0d cycles, %0d mismatches",
                 tx_checked, P_TX, tx_errors);
        check(tx_checked > 0 && tx_errors == 0, "first bit leaves exactly P_TX cycles after tx_nib");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tb_phy_smoke failed");
        $finish;
    end

    initial begin
        #200_000;
        $display("FAIL: time-out, aligned 0x%08h locked 0x%08h", aligned, locked);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_phy_smoke timed out");
    end

endmodule
