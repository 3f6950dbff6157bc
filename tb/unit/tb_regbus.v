// Unit testbench for regbus, core_regs and clock_monitor
`timescale 1ns/1ps
module tb_regbus;

    reg     trace = 1'b0;
    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (trace) $display("check %0s at %0t", name, $time);
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // clocks
    reg clk50 = 1'b0;
    reg clk120 = 1'b0;
    reg clk40 = 1'b0;
    reg bunch_running = 1'b1;

    // Edges are placed on an absolute time grid from the half periods, so a
    // period that is not a whole number of picoseconds keeps its mean
    // frequency. The CLOCK_COUNT checks depend on the exact ratio.
    real clk50_half = 10.0;
    real clk40_half = 12.5;
    real clk50_next = 0.0;
    real clk40_next = 0.0;
    reg  stop_clk120 = 1'b0;

    initial forever begin
        clk50_next = clk50_next + clk50_half;
        #(clk50_next - $realtime);
        clk50 = !clk50;
    end

    initial forever begin
        clk40_next = clk40_next + clk40_half;
        #(clk40_next - $realtime);
        if (bunch_running) clk40 = !clk40;
    end

    always #4.2 if (bunch_running && !stop_clk120) clk120 = !clk120;

    reg clk40_toggle = 1'b0;
    always @(posedge clk40) clk40_toggle <= !clk40_toggle;

    // PLL and receiver models
    // The lock model does not see the bunch clock stop, so that a stopped
    // clock is found by the edge count alone.
    wire pll_rst, phy_start;
    reg  lock_allowed = 1'b1;
    reg  pll_lock = 1'b0;
    reg  phy_ready = 1'b0;

    always @(posedge clk50) begin : pll_model
        integer lock_timer;
        if (pll_rst || !lock_allowed) begin
            lock_timer = 0;
            pll_lock <= 1'b0;
        end else if (lock_timer < 200 || !bunch_running) begin
            lock_timer = lock_timer + 1;
        end else begin
            pll_lock <= 1'b1;
        end
    end

    always @(posedge clk50) begin : phy_model
        integer phy_timer;
        if (!phy_start) begin
            phy_timer = 0;
            phy_ready <= 1'b0;
        end else if (phy_timer < 50) begin
            phy_timer = phy_timer + 1;
        end else begin
            phy_ready <= 1'b1;
        end
    end

    // host bus
    reg  [15:0] bus_ad_in = 16'd0;
    reg         bus_ale = 1'b0;
    reg         bus_rnw = 1'b1;
    reg         bus_stb_n = 1'b1;
    reg         rst_n = 1'b1;
    wire [15:0] bus_ad_out;
    wire        bus_ad_oe, bus_ack_n, bus_err_n;

    // design under test
    wire        rst50, core_rst, core_ready, soft_reset, lost_clear;
    wire        lock_left, lock_right, clock_present, clock_lost;
    wire [15:0] clock_count;
    wire        core_req, core_rnw, core_ack, core_err;
    wire [15:0] core_addr, core_wdata, core_rdata;
    wire [223:0] delay_taps;
    wire [4:0]   eye_lane;
    wire         tap_write, rescan_write, eye_auto;
    reg  [4:0]   tap_write_lane = 5'd0;
    reg  [4:0]   rescan_lane = 5'd0;
    integer      tap_writes = 0;
    integer      rescans = 0;

    always @(posedge clk50) begin
        if (tap_write) begin
            tap_writes = tap_writes + 1;
            tap_write_lane <= eye_lane;
        end
        if (rescan_write) begin
            rescans = rescans + 1;
            rescan_lane <= eye_lane;
        end
    end

    // Forced core loss
    // cut_core raises the core reset and clears core_ready in one clk50 edge,
    // as the monitor does on a lock loss, so that the loss can be placed on
    // any cycle of an access. With stop_clk120 the core clock stops as well.
    reg  cut_core = 1'b0;
    wire regs_rst = core_rst || cut_core;
    wire bus_core_ready = core_ready && !cut_core;

    clock_monitor #(.WAIT_BITS(14), .RETRY_BITS(15)) u_monitor (
        .clk50(clk50), .rst_n(rst_n), .clk120(clk120),
        .clk40_toggle(clk40_toggle), .pll_lock_left(pll_lock), .pll_lock_right(pll_lock),
        .phy_ready(phy_ready), .soft_reset(soft_reset), .lost_clear(lost_clear),
        .rst50(rst50), .pll_rst(pll_rst), .phy_start(phy_start), .core_rst(core_rst),
        .core_ready(core_ready), .lock_left(lock_left), .lock_right(lock_right),
        .clock_present(clock_present), .clock_lost(clock_lost), .clock_count(clock_count));

    regbus u_regbus (
        .clk50(clk50), .rst50(rst50),
        .bus_ad_in(bus_ad_in), .bus_ad_out(bus_ad_out), .bus_ad_oe(bus_ad_oe),
        .bus_ale(bus_ale), .bus_rnw(bus_rnw), .bus_stb_n(bus_stb_n),
        .bus_ack_n(bus_ack_n), .bus_err_n(bus_err_n),
        .core_req(core_req), .core_addr(core_addr), .core_wdata(core_wdata), .core_rnw(core_rnw),
        .core_ack(core_ack), .core_rdata(core_rdata), .core_err(core_err), .core_ready(bus_core_ready),
        .soft_reset(soft_reset), .lost_clear(lost_clear),
        .pll_lock_left(lock_left), .pll_lock_right(lock_right),
        .clock_present(clock_present), .clock_lost(clock_lost), .clock_count(clock_count),
        .geo_addr_pins(5'd19), .delay_taps(delay_taps),
        .eye_lane(eye_lane), .tap_write(tap_write), .rescan_write(rescan_write), .eye_auto(eye_auto),
        .eye_status_left(16'h1234), .eye_status_right(16'h5678));

    wire        run, accept_enable, bank_arm;
    wire [1:0]  ttc_phase, deep_start;
    wire [15:0] rx_delay, cand_cut;
    wire [11:0] l1_latency;
    wire [31:0] lane_mask, lane_reset, tclass;
    wire [7:0]  ratio_cut;
    wire [95:0] weights;
    wire [63:0] shifts;
    wire [8:0]  spy_ctrl;
    wire [3:0]  mem_req;
    wire        mem_we;
    wire [15:0] mem_addr, mem_wdata;
    reg  [3:0]  mem_ack = 4'd0;
    reg  [63:0] mem_rdata = 64'd0;
    reg  [3:0]  mem_err = 4'd0;
    reg         shadow_blocked = 1'b0;

    core_regs u_core (
        .clk120(clk120), .rst(regs_rst), .rst50(rst50),
        .req(core_req), .addr(core_addr), .wdata(core_wdata), .rnw(core_rnw),
        .ack(core_ack), .rdata(core_rdata), .err(core_err),
        .run(run), .accept_enable(accept_enable), .ttc_phase(ttc_phase), .rx_delay(rx_delay),
        .l1_latency(l1_latency), .lane_mask(lane_mask), .lane_reset(lane_reset),
        .deep_start(deep_start), .ratio_cut(ratio_cut), .tclass(tclass), .cand_cut(cand_cut),
        .weights(weights), .shifts(shifts), .bank_arm(bank_arm), .spy_ctrl(spy_ctrl),
        .synced(1'b1), .bc0_mismatch(1'b0), .swap_armed(1'b0), .active_bank(1'b1),
        .shadow_blocked(shadow_blocked), .busy(1'b0), .slot(3'd1), .lane_lock(32'hCAFE1234),
        .spy_status(3'd4), .derand_waiting(5'd3), .trunc_count(16'd0), .accept_count(16'd77),
        .bc0_errors(16'd5), .cmd_errors(16'd6), .lane_errors(16'd7),
        .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack), .mem_rdata(mem_rdata), .mem_err(mem_err));

    // second core half, driven directly, for the stale-request rule
    reg         direct_rst = 1'b1;
    reg         direct_req = 1'b0;
    wire        direct_ack, direct_err;
    wire [15:0] direct_rdata, direct_rx_delay;

    core_regs u_core_direct (
        .clk120(clk120), .rst(direct_rst), .rst50(rst50),
        .req(direct_req), .addr(16'h0104), .wdata(16'hABCD), .rnw(1'b0),
        .ack(direct_ack), .rdata(direct_rdata), .err(direct_err),
        .run(), .accept_enable(), .ttc_phase(), .rx_delay(direct_rx_delay),
        .l1_latency(), .lane_mask(), .lane_reset(),
        .deep_start(), .ratio_cut(), .tclass(), .cand_cut(),
        .weights(), .shifts(), .bank_arm(), .spy_ctrl(),
        .synced(1'b0), .bc0_mismatch(1'b0), .swap_armed(1'b0), .active_bank(1'b0),
        .shadow_blocked(1'b0), .busy(1'b0), .slot(3'd0), .lane_lock(32'd0),
        .spy_status(3'd0), .derand_waiting(5'd0), .trunc_count(16'd0), .accept_count(16'd0),
        .bc0_errors(16'd0), .cmd_errors(16'd0), .lane_errors(16'd0),
        .mem_req(), .mem_we(), .mem_addr(), .mem_wdata(),
        .mem_ack(4'd0), .mem_rdata(64'd0), .mem_err(4'd0));

    // memory unit models
    // Port p answers after unit_delay[p] cycles, or never for 255.
    reg  [15:0] unit_memory [0:255];
    integer     unit_delay [0:3];
    integer     unit_requests [0:3];
    integer     unit_timer;
    integer     unit_port = -1;
    integer     p;

    initial begin
        for (p = 0; p < 4; p = p + 1) begin
            unit_delay[p]    = 2 + p;
            unit_requests[p] = 0;
        end
    end

    always @(posedge clk120) begin
        mem_ack <= 4'd0;
        for (p = 0; p < 4; p = p + 1)
            if (mem_req[p]) begin
                unit_port        = p;
                unit_timer       = 0;
                unit_requests[p] = unit_requests[p] + 1;
            end
        if (unit_port >= 0) begin
            unit_timer = unit_timer + 1;
            if (unit_timer == unit_delay[unit_port]) begin
                mem_ack[unit_port] <= 1'b1;
                mem_err[unit_port] <= mem_addr >= 16'd64;
                mem_rdata[16*unit_port +: 16] <= unit_memory[{unit_port[1:0], mem_addr[5:0]}];
                if (mem_we && mem_addr < 16'd64)
                    unit_memory[{unit_port[1:0], mem_addr[5:0]}] <= mem_wdata;
                unit_port = -1;
            end
        end
        if (core_rst)
            unit_port = -1;
    end

    // Answers taken by regbus
    //
    // core_rdata and core_err cross without a synchronizer, so a core access
    // that ends without a bus error must carry exactly the answer that
    // core_regs raised its acknowledge with, for that request.
    reg [15:0] answer_rdata = 16'd0;
    reg        answer_err = 1'b0;
    reg        answered = 1'b0;
    reg        bus_requesting = 1'b0;

    always @(posedge core_req) answered = 1'b0;

    always @(posedge core_ack) begin
        answered = 1'b1;
        answer_rdata = core_rdata;
        answer_err = core_err;
    end

    always @(posedge clk50) begin
        if (bus_requesting && u_regbus.state == 3'd4 && !u_regbus.reply_err)
            check(answered && !answer_err && u_regbus.reply_data == (core_rnw ? answer_rdata : 16'd0),
                  "core answer taken as acknowledged");
        bus_requesting <= u_regbus.state == 3'd3;
    end

    // host bus tasks
    reg [15:0] read_data;
    reg        bus_error;
    integer    ack_cycles;

    task bus_address(input [15:0] address);
        begin
            bus_ad_in = address;
            bus_ale   = 1'b1;
            #100;
            bus_ale   = 1'b0;
            #10;
        end
    endtask

    task bus_strobe(input read, input [15:0] data);
        begin
            bus_rnw   = read;
            bus_ad_in = read ? 16'hZZZZ : data;
            #10;
            bus_stb_n  = 1'b0;
            ack_cycles = 0;
            while (bus_ack_n && ack_cycles < 2000) begin
                @(posedge clk50);
                ack_cycles = ack_cycles + 1;
            end
            read_data = bus_ad_oe ? bus_ad_out : 16'hXXXX;
            bus_error = !bus_err_n;
            if (bus_ack_n) begin
                bus_error = 1'b1;
                $display("no acknowledge at %0t", $time);
            end
            #10;
            bus_stb_n = 1'b1;
            while (!bus_ack_n) @(posedge clk50);
            #20;
        end
    endtask

    task bus_write(input [15:0] address, input [15:0] data);
        begin
            bus_address(address);
            bus_strobe(1'b0, data);
        end
    endtask

    task bus_read(input [15:0] address);
        begin
            bus_address(address);
            bus_strobe(1'b1, 16'd0);
        end
    endtask

    task wait_ready;
        integer polls;
        begin
            polls = 0;
            read_data = 16'd0;
            while (!read_data[0] && polls < 2000) begin
                #2000;
                bus_read(16'h0003);
                polls = polls + 1;
            end
        end
    endtask

    // Core read cut by a forced loss
    // The loss is placed on a clk50 edge counted from the falling strobe, or
    // from the first edge that sees the core acknowledge. The read counts as
    // answered when regbus dropped its request on or before that edge, since
    // it had then taken the core's answer before the loss.
    real    core_ack_rose;
    real    core_req_fell;
    real    cut_time;
    integer sweep_reads, sweep_faults, sweep_in_sync;

    always @(posedge core_ack) core_ack_rose = $realtime;
    always @(negedge core_req) core_req_fell = $realtime;

    task cut_read(input integer cut_edge, input from_ack, input stop_clock);
        reg answered;
        begin
            core_ack_rose = -1.0;
            core_req_fell = -1.0;
            bus_address(16'h0104);
            fork
                bus_strobe(1'b1, 16'd0);
                begin
                    @(negedge bus_stb_n);
                    @(posedge clk50);
                    while (from_ack && !core_ack && bus_ack_n)
                        @(posedge clk50);
                    repeat (cut_edge - 1) @(posedge clk50);
                    cut_core <= 1'b1;
                    stop_clk120 <= stop_clock;
                    cut_time = $realtime;
                end
            join

            answered = core_req_fell >= 0.0 && core_req_fell <= cut_time;
            sweep_reads = sweep_reads + 1;
            if (!answered && core_ack_rose >= 0.0 && core_ack_rose < cut_time)
                sweep_in_sync = sweep_in_sync + 1;
            if (trace)
                $display("cut %0d %0s: core ack %0.1f, request fell %0.1f, cut %0.1f ns, data 0x%04h, error %b",
                         cut_edge, from_ack ? "after the acknowledge" : "after the strobe",
                         core_ack_rose, core_req_fell, cut_time, read_data, bus_error);
            if (answered ? !(bus_error || read_data == 16'h0155) : !bus_error) begin
                sweep_faults = sweep_faults + 1;
                $display("cut on edge %0d %0s, %0s: data 0x%04h, no error",
                         cut_edge, from_ack ? "after the acknowledge" : "after the strobe",
                         answered ? "after regbus took the answer" : "before regbus took the answer",
                         read_data);
            end

            @(posedge clk50);
            cut_core <= 1'b0;
            stop_clk120 <= 1'b0;
            repeat (20) @(posedge clk50);
        end
    endtask

    task cut_sweep(input stop_clock);
        integer cut_edge, last_edge;
        begin
            sweep_reads = 0;
            sweep_faults = 0;
            sweep_in_sync = 0;
            bus_read(16'h0104);
            last_edge = ack_cycles + 2;
            for (cut_edge = 1; cut_edge <= last_edge; cut_edge = cut_edge + 1)
                cut_read(cut_edge, 1'b0, stop_clock);
            for (cut_edge = 1; cut_edge <= 4; cut_edge = cut_edge + 1)
                cut_read(cut_edge, 1'b1, stop_clock);
            $display("%0s sweep: %0d reads, %0d cut between the core acknowledge and regbus taking it, %0d wrong",
                     stop_clock ? "lost clock" : "lock loss", sweep_reads, sweep_in_sync, sweep_faults);
        end
    endtask

    // Address phase as the clk50 reset ends
    // Each access follows its own rst_n pulse, released 15.4 ns before a clk50
    // edge. E1, E2, ... are the edges after the release and rst50 ends at E3.
    // The swept ALE widths end in 0.05 ns, so no ALE or strobe edge lands on
    // a clk50 edge and each access has exactly one edge pattern.
    integer    early_edges = 0;
    reg        early_sweeping = 1'b0;
    reg [15:0] early_address = 16'd0;
    integer    early_reads, early_writes, early_served, early_errors;
    integer    early_hangs, early_wrong_data, early_decodes, early_wrong_decodes;
    integer    served_first_high, served_last_high, errored_last_high;

    always @(posedge clk50) begin
        early_edges = early_edges + 1;
        if (early_sweeping && u_regbus.state == 3'd1) begin
            early_decodes = early_decodes + 1;
            if (u_regbus.core_addr != early_address) begin
                early_wrong_decodes = early_wrong_decodes + 1;
                if (trace)
                    $display("decode of 0x%04h for a host address 0x%04h at %0t",
                             u_regbus.core_addr, early_address, $time);
            end
        end
    end

    task early_access(input read, input real rise, input real width, input real strobe_delay);
        integer first_high, last_high, cycles;
        reg     served;
        begin
            @(posedge clk50);
            #4.6 rst_n = 1'b0;
            @(posedge clk50);
            #4.6 rst_n = 1'b1;
            early_edges = 0;

            #(rise);
            early_address = read ? 16'h0001 : 16'h0002;
            bus_rnw   = read;
            bus_ad_in = early_address;
            bus_ale   = 1'b1;
            first_high = early_edges + 1;
            #(width);
            bus_ale   = 1'b0;
            bus_ad_in = read ? 16'hZZZZ : 16'h0000;
            last_high = early_edges;

            #(strobe_delay);
            bus_stb_n = 1'b0;
            cycles = 0;
            while (bus_ack_n && cycles < 100) begin
                @(posedge clk50);
                cycles = cycles + 1;
            end
            read_data = bus_ad_oe ? bus_ad_out : 16'hXXXX;
            served = !bus_ack_n && bus_err_n;

            if (read) early_reads = early_reads + 1;
            else      early_writes = early_writes + 1;
            if (bus_ack_n) begin
                early_hangs = early_hangs + 1;
                $display("%0s with ALE at %0.2f ns for %0.2f ns, strobe %0.2f ns later: no acknowledge",
                         read ? "read" : "write", rise, width, strobe_delay);
            end else if (served) begin
                early_served = early_served + 1;
                if (first_high < served_first_high) served_first_high = first_high;
                if (last_high < served_last_high) served_last_high = last_high;
            end else begin
                early_errors = early_errors + 1;
                if (last_high > errored_last_high) errored_last_high = last_high;
            end
            if (read && served && read_data !== 16'h0101) begin
                early_wrong_data = early_wrong_data + 1;
                if (early_wrong_data <= 4)
                    $display("read with ALE at %0.2f ns for %0.2f ns, high at E%0d to E%0d, strobe %0.2f ns later: 0x%04h, no error",
                             rise, width, first_high, last_high, strobe_delay, read_data);
            end
            if (trace)
                $display("%0s with ALE at %0.2f ns for %0.2f ns, high at E%0d to E%0d: data 0x%04h, %0s",
                         read ? "read" : "write", rise, width, first_high, last_high, read_data,
                         bus_ack_n ? "hang" : served ? "served" : "error");

            #10;
            bus_stb_n = 1'b1;
            cycles = 0;
            while (!bus_ack_n && cycles < 100) begin
                @(posedge clk50);
                cycles = cycles + 1;
            end
        end
    endtask

    task early_sweep;
        real    widths [0:7];
        real    delays [0:4];
        integer step, w, d;
        begin
            widths[0] = 80.55; widths[1] = 84.85; widths[2] = 88.75; widths[3] = 93.15;
            widths[4] = 97.35; widths[5] = 101.95; widths[6] = 105.75; widths[7] = 110.05;
            delays[0] = 0.0; delays[1] = 4.3; delays[2] = 12.8; delays[3] = 19.1; delays[4] = 29.9;
            early_reads = 0;
            early_writes = 0;
            early_served = 0;
            early_errors = 0;
            early_hangs = 0;
            early_wrong_data = 0;
            early_decodes = 0;
            early_wrong_decodes = 0;
            served_first_high = 99;
            served_last_high = 99;
            errored_last_high = 0;
            early_sweeping = 1'b1;

            // ALE falling between E4 and E5
            early_access(1'b1, 0.1, 84.9, 12.8);
            early_access(1'b0, 0.1, 84.9, 12.8);

            // rises in 2.3 ns steps, off the clk50 grid
            for (step = 0; step < 70; step = step + 1)
                for (w = 0; w < 8; w = w + 1)
                    for (d = 0; d < 5; d = d + 1) begin
                        early_access(1'b1, 0.1 + 2.3 * step, widths[w], delays[d]);
                        early_access(1'b0, 0.1 + 2.3 * step, widths[w], delays[d]);
                    end

            early_sweeping = 1'b0;
            $display("reset release sweep: %0d reads, %0d writes, %0d served, %0d bus errors, %0d without acknowledge, %0d wrong read data, %0d of %0d decodes at another address",
                     early_reads, early_writes, early_served, early_errors, early_hangs,
                     early_wrong_data, early_wrong_decodes, early_decodes);
            $display("reset release sweep: served with ALE high from E%0d and to E%0d at the earliest, bus errors with ALE high to E%0d at the latest",
                     served_first_high, served_last_high, errored_last_high);
        end
    endtask

    // CLOCK_COUNT windows
    // Count windows end every 4096 clk50 cycles from the release of rst50. The
    // phase is taken from a change of the count, and each window is read at
    // its middle.
    integer cycle50 = 0;
    integer window_phase;
    integer window_values [0:5];
    integer window_total;

    always @(posedge clk50) cycle50 <= cycle50 + 1;

    task find_window_phase;
        reg [15:0] last;
        integer start;
        begin
            last = clock_count;
            start = cycle50;
            window_phase = -1;
            while (window_phase < 0 && cycle50 - start < 6 * 4096) begin
                @(posedge clk50);
                if (clock_count != last)
                    window_phase = cycle50;
            end
        end
    endtask

    // Six windows after the one in which the clocks change and the one after
    // it. The bunch clock can also be delayed by a fraction of its period.
    // A window of exactly 4096 cycles holds the floor or the ceiling of the
    // expected edges, and six successive windows the floor or the ceiling of
    // six times that, whatever the phase.
    task count_windows(input real bunch_mhz, input real oscillator_mhz, input real delay,
                       input [8*28-1:0] name);
        integer boundary, k;
        real    edges, low, high;
        reg     each_ok;
        begin
            clk40_half = 500.0 / bunch_mhz;
            clk50_half = 500.0 / oscillator_mhz;
            clk40_next = clk40_next + delay * 2.0 * clk40_half;
            edges = 4096.0 * clk50_half / clk40_half;
            low = $floor(edges);
            high = $ceil(edges);
            boundary = cycle50 - (cycle50 - window_phase) % 4096 + 4096;
            each_ok = 1'b1;
            window_total = 0;
            for (k = 0; k < 6; k = k + 1) begin
                while (cycle50 < boundary + 4096 * (k + 2) + 2048)
                    @(posedge clk50);
                bus_read(16'h0005);
                window_values[k] = read_data;
                window_total = window_total + read_data;
                if (bus_error || read_data < low || read_data > high)
                    each_ok = 1'b0;
            end
            $display("CLOCK_COUNT %0s: %0d %0d %0d %0d %0d %0d, total %0d, %0.4f edges per window",
                     name, window_values[0], window_values[1], window_values[2], window_values[3],
                     window_values[4], window_values[5], window_total, edges);
            check(each_ok, {name, ", CLOCK_COUNT of each window"});
            check(window_total >= $floor(6.0 * edges) && window_total <= $ceil(6.0 * edges),
                  {name, ", CLOCK_COUNT of six windows"});
        end
    endtask

    integer i, requests_before;
    reg [15:0] value;

    initial begin
        // start-up
        trace = $test$plusargs("trace");
        wait_ready;

        // a request held over a core reset is not taken until it drops
        direct_req = 1'b1;
        #100;
        direct_rst = 1'b0;
        #1000;
        check(!direct_ack && direct_rx_delay == 16'd0, "request held over reset not replayed");
        direct_req = 1'b0;
        #200;
        direct_req = 1'b1;
        #500;
        check(direct_ack && direct_rx_delay == 16'hABCD, "new request after reset taken");
        direct_req = 1'b0;
        check(read_data[3:0] == 4'hF && !read_data[4], "ready, locked, clock present");
        bus_read(16'h0000); check(read_data == 16'hD17A && !bus_error, "ID");
        bus_read(16'h0001); check(read_data == 16'h0101 && !bus_error, "VERSION");
        bus_read(16'h0004); check(read_data == 16'd19 && !bus_error, "GEO_ADDR");
        bus_read(16'h0005); check(read_data >= 3270 && read_data <= 3284, "CLOCK_COUNT");
        bus_write(16'h0000, 16'h1234); check(bus_error, "write to ID refused");
        bus_read(16'h0042); check(bus_error, "unmapped local address");

        // core registers
        bus_write(16'h0104, 16'h0155); check(!bus_error && rx_delay == 16'h0155, "RX_DELAY write");
        bus_read(16'h0104);  check(!bus_error && read_data == 16'h0155, "RX_DELAY read");
        bus_write(16'h0105, 16'h00B4); check(l1_latency == 12'd180, "L1_LATENCY");
        bus_write(16'h0107, 16'h8001); check(lane_mask == 32'h80010000, "LANE_MASK_HI");
        bus_write(16'h011E, 16'h00F3); check(weights[8*6 +: 8] == 8'hF3, "weight W[1][2]");
        bus_read(16'h011E);  check(read_data == 16'hFFF3, "weight reads sign-extended");
        bus_write(16'h0123, 16'h0007); check(weights[8*11 +: 8] == 8'h07, "weight W[2][3]");
        bus_write(16'h0127, 16'h0009); check(shifts[12 +: 4] == 4'd9, "SHIFT 3");
        bus_read(16'h0109);  check(read_data == 16'hCAFE, "LANE_LOCK_HI");
        bus_read(16'h0101);  check(read_data == 16'h0009, "CORE_STATUS");
        bus_read(16'h0102);  check(read_data == 16'd1, "SLOT");
        bus_write(16'h0101, 16'h0000); check(bus_error, "write to CORE_STATUS refused");
        bus_read(16'h01D0);  check(bus_error, "unmapped core address");
        bus_write(16'h010B, 16'h0003); check(!bus_error, "LANE_RESET_HI");
        bus_write(16'h0150, 16'h0107); check(spy_ctrl == 9'h107, "SPY_CTRL");

        // writes refused while running
        bus_write(16'h0100, 16'h0001); check(run, "run set");
        bus_write(16'h0111, 16'h0040); check(bus_error && ratio_cut == 8'd0, "RATIO_CUT refused while run");
        bus_write(16'h0119, 16'h0001); check(bus_error, "weight refused while run");
        bus_write(16'h0104, 16'h0156); check(!bus_error, "RX_DELAY allowed while run");
        bus_write(16'h0140, 16'h0000);
        bus_write(16'h0141, 16'h0000);
        bus_write(16'h0143, 16'h0001); check(bus_error, "decode table refused while run");
        bus_write(16'h0100, 16'h0000);
        bus_write(16'h0111, 16'h0040); check(!bus_error && ratio_cut == 8'h40, "RATIO_CUT after stop");

        // delay taps
        bus_write(16'h0187, 16'h0055); check(!bus_error && delay_taps[7*7 +: 7] == 7'h55, "DELAY_TAP 7");
        check(tap_writes == 1 && tap_write_lane == 5'd7, "DELAY_TAP write strobe for lane 7");
        bus_read(16'h0187);  check(read_data == 16'h0055, "DELAY_TAP read");

        // eye scan registers
        bus_read(16'h01A3);  check(!bus_error && read_data == 16'h1234, "EYE_STATUS of a left lane");
        bus_read(16'h01B3);  check(!bus_error && read_data == 16'h5678, "EYE_STATUS of a right lane");
        bus_write(16'h01B5, 16'h0001); check(!bus_error && rescans == 1 && rescan_lane == 5'd21, "EYE_STATUS write asks a rescan");
        bus_write(16'h01B5, 16'h0000); check(!bus_error && rescans == 1, "EYE_STATUS write of 0 asks nothing");
        bus_read(16'h01C0);  check(!bus_error && read_data == 16'h0001 && eye_auto, "EYE_CTRL automatic after reset");
        bus_write(16'h01C0, 16'h0000); check(!bus_error && !eye_auto, "EYE_CTRL write");
        bus_read(16'h01C0);  check(read_data == 16'h0000, "EYE_CTRL read");

        // memory burst with one address phase
        bus_write(16'h0140, 16'h0001);
        bus_write(16'h0141, 16'd10);
        bus_address(16'h0143);
        for (i = 0; i < 4; i = i + 1) bus_strobe(1'b0, 16'hA000 + i);
        check(!bus_error && unit_memory[64 + 13] == 16'hA003 && unit_memory[64 + 10] == 16'hA000,
              "MEM_DATA write burst");
        bus_read(16'h0141); check(read_data == 16'd14, "MEM_ADDR incremented");
        bus_write(16'h0141, 16'd10);
        bus_address(16'h0143);
        value = 16'd0;
        for (i = 0; i < 4; i = i + 1) begin
            bus_strobe(1'b1, 16'd0);
            if (read_data == 16'hA000 + i && !bus_error) value = value + 1;
        end
        check(value == 4, "MEM_DATA read burst");
        bus_write(16'h0142, 16'd1);
        bus_read(16'h0143); check(bus_error, "address above 16 bits refused");
        bus_write(16'h0142, 16'd0);
        bus_write(16'h0141, 16'd100);
        bus_read(16'h0143); check(bus_error, "unit error passed on");
        shadow_blocked = 1'b1;
        bus_write(16'h0141, 16'd3);
        bus_write(16'h0143, 16'h5555); check(bus_error, "shadow write refused while blocked");
        bus_read(16'h0143);  check(!bus_error, "shadow read while blocked");
        shadow_blocked = 1'b0;
        bus_write(16'h0140, 16'h0002);
        bus_write(16'h0143, 16'h5555); check(bus_error, "active bank is read only");

        // unit that never answers
        unit_delay[3] = 255;
        bus_write(16'h0140, 16'h0003);
        bus_read(16'h0143);
        check(bus_error && ack_cycles < 60, "memory port time-out");
        unit_delay[3] = 5;

        // core reset during a pending access
        unit_delay[3] = 38;
        requests_before = unit_requests[3];
        fork
            bus_write(16'h0143, 16'h7777);
            begin
                @(posedge mem_req[3]);
                #60;
                lock_allowed = 1'b0;
                #200;
                lock_allowed = 1'b1;
            end
        join
        check(bus_error, "access ends in error on core reset");
        bus_read(16'h0104); check(bus_error, "core access refused while not ready");
        bus_read(16'h0000); check(!bus_error && read_data == 16'hD17A, "local access during core reset");
        wait_ready;
        #20000;
        check(unit_requests[3] == requests_before + 1, "pending access not replayed");
        bus_read(16'h0104); check(!bus_error && read_data == 16'h0156, "configuration kept over core reset");
        unit_delay[3] = 5;

        // bunch clock stopped during an access
        bunch_running = 1'b0;
        bus_write(16'h0104, 16'h0999);
        check(bus_error && ack_cycles >= 256 && ack_cycles < 280, "bus time-out with clk120 stopped");
        #200000;
        bus_read(16'h0003); check(!read_data[0] && read_data[4], "clock lost flagged");
        bus_read(16'h0104); check(bus_error && ack_cycles < 20, "core access refused while clock lost");
        bunch_running = 1'b1;
        wait_ready;
        check(read_data[0] && read_data[4], "core ready again, lost flag sticky");
        bus_write(16'h0003, 16'h0010);
        bus_read(16'h0003); check(!read_data[4], "lost flag cleared");
        bus_read(16'h0104); check(!bus_error && read_data == 16'h0156, "stopped write not replayed");

        // soft reset, and an access straight after it is released
        bus_write(16'h0002, 16'h0001);
        bus_read(16'h0100); check(bus_error, "core access refused in soft reset");
        bus_write(16'h0002, 16'h0000);
        bus_read(16'h0104);
        check(bus_error || read_data == 16'h0156, "access as the soft reset ends");
        wait_ready;
        bus_read(16'h0104);
        check(!bus_error && read_data == 16'h0156, "configuration kept over soft reset");

        // core reset from a lock loss, then accesses in the first cycle
        // after the reset ends and after the core becomes ready
        lock_allowed = 1'b0;
        #200;
        lock_allowed = 1'b1;
        @(negedge core_rst);
        @(posedge clk50);
        bus_read(16'h0104);
        check(bus_error || read_data == 16'h0156, "access as the core reset ends");
        if (!core_ready) @(posedge core_ready);
        @(posedge clk50);
        bus_read(16'h0104);
        check(!bus_error && read_data == 16'h0156, "access as the core becomes ready");

        // clk50 reset, then an access in the first cycle after it ends
        bus_write(16'h0104, 16'h0321);
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
        @(negedge rst50);
        @(posedge clk50);
        bus_read(16'h0000);
        check(!bus_error && read_data == 16'hD17A, "local access as the clk50 reset ends");
        bus_read(16'h0104);
        check(bus_error, "core access refused after the clk50 reset");
        wait_ready;
        bus_read(16'h0104);
        check(!bus_error && read_data == 16'h0000, "configuration cleared by the clk50 reset");
        check(delay_taps[7*7 +: 7] == 7'd0, "delay taps cleared by the clk50 reset");
        check(eye_auto, "automatic eye scan restored by the clk50 reset");

        // clk50 reset in the middle of a read
        bus_write(16'h0104, 16'h0155);
        bus_address(16'h0000);
        fork
            bus_strobe(1'b1, 16'h0000);
            begin
                #60;
                rst_n = 1'b0;
                #100;
                rst_n = 1'b1;
            end
        join
        check(bus_error, "access cut by the clk50 reset ends in error");
        bus_read(16'h0000);
        check(!bus_error && read_data == 16'hD17A, "next access after the cut one");

        // address phase across the clk50 reset release
        early_sweep;
        check(early_hangs == 0, "every access after a reset release acknowledged");
        check(early_wrong_data == 0, "read after a reset release gives its own data or an error");
        check(early_wrong_decodes == 0, "access after a reset release decoded at its own address");
        check(early_served > 0 && early_errors > 0, "reset release sweep has served and refused accesses");
        check(soft_reset == 1'b0, "soft reset clear after the sweep writes");

        // core loss in every cycle around the acknowledge of an RX_DELAY read
        wait_ready;
        bus_write(16'h0104, 16'h0155);
        cut_sweep(1'b0);
        check(sweep_faults == 0, "read cut by a lock loss ends in a bus error");
        cut_sweep(1'b1);
        check(sweep_faults == 0, "read cut by a lost clock ends in a bus error");

        // CLOCK_COUNT at the nominal clocks and at the ends of the bands
        find_window_phase;
        check(window_phase >= 0, "CLOCK_COUNT window end found");
        // At +2,100 and -100 ppm the phase of the window ends moves by only
        // 1% of a bunch-clock period per window, so the six windows are
        // counted at three phases a third of a period apart.
        count_windows(40.0, 50.0, 0.0, "40 and 50 MHz");
        count_windows(40.079, 50.0, 0.0, "40.079 and 50 MHz");
        count_windows(40.0 * 1.0021, 50.0 * 0.9999, 0.0, "+2,100 and -100 ppm");
        count_windows(40.0 * 1.0021, 50.0 * 0.9999, 1.0 / 3.0, "+2,100 and -100 ppm, delayed");
        count_windows(40.0 * 1.0021, 50.0 * 0.9999, 1.0 / 3.0, "+2,100 and -100 ppm, again");
        clk40_half = 12.5;
        clk50_half = 10.0;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tb_regbus failed");
        $finish;
    end

    initial begin
        #20000000;
        $fatal(1, "tb_regbus timed out");
    end

endmodule
