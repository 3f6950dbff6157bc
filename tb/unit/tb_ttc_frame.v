// Unit testbench for ttc_rx and bx_frame
`timescale 1ns/1ps
module tb_ttc_frame;

    localparam P_RX  = 4;
    localparam ORBIT = 3564;

    reg clk = 1'b0;
    always #4 clk = !clk;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // bunch clock and timing line
    reg  [1:0]  true_phase = 2'd0;
    reg  [11:0] true_bx = 12'd0;
    wire        bx_sync = (true_phase == 2'd0);

    reg         ttc_cmd = 1'b0;
    reg         ttc_l1a = 1'b0;
    reg         send_armed = 1'b0;
    reg  [11:0] send_at = 12'd0;
    reg  [17:0] send_bits = 18'd0;
    reg  [4:0]  send_left = 5'd0;
    reg         l1a_armed = 1'b0;
    reg  [11:0] l1a_at = 12'd0;

    wire [11:0] next_bx = (true_bx == ORBIT - 1) ? 12'd0 : true_bx + 12'd1;

    always @(posedge clk) begin
        true_phase <= (true_phase == 2'd2) ? 2'd0 : true_phase + 2'd1;
        if (true_phase == 2'd2) begin
            true_bx <= next_bx;
            ttc_l1a <= l1a_armed && next_bx == l1a_at;
            if (l1a_armed && next_bx == l1a_at)
                l1a_armed <= 1'b0;
            if (send_left != 5'd0) begin
                ttc_cmd   <= send_bits[17];
                send_bits <= {send_bits[16:0], 1'b0};
                send_left <= send_left - 5'd1;
            end else if (send_armed && next_bx == send_at) begin
                ttc_cmd    <= 1'b1;
                send_bits  <= {send_bits[16:0], 1'b0};
                send_left  <= 5'd17;
                send_armed <= 1'b0;
            end else begin
                ttc_cmd <= 1'b0;
            end
        end
    end

    task send_command(input [3:0] code, input [11:0] arg, input bad_parity, input [11:0] at);
        begin
            @(negedge clk);
            send_bits  = {1'b1, code, arg, !(^{code, arg}) ^ bad_parity};
            send_at    = at;
            send_armed = 1'b1;
            wait (!send_armed);
            wait (send_left == 5'd0);
            repeat (12) @(negedge clk);
        end
    endtask

    task wait_crossing(input [11:0] crossing);
        begin
            @(negedge clk);
            while (!(true_bx == crossing && true_phase == 2'd0)) @(negedge clk);
        end
    endtask

    // design under test
    reg         rst = 1'b1;
    reg  [4:0]  ga_pins = 5'd9;
    reg  [15:0] rx_delay = 16'd40;
    reg  [1:0]  ttc_phase = 2'd1;
    reg  [11:0] l1_latency = 12'd100;

    wire [1:0]  bx_phase;
    wire [11:0] bx;
    wire [2:0]  slot;
    wire [4:0]  fc;
    wire [9:0]  fn;
    wire        fn_zero, fvalid, synced, timing_err, bc0_mismatch;
    wire [15:0] bc0_errors, cmd_errors;
    wire        bc0, ec0, spy_start, playback_start, bank_swap, resync, acc_valid;
    wire [11:0] cmd_arg, cmd_bx, acc_bx;

    bx_frame #(.P_RX(P_RX)) dut_frame (
        .clk120(clk), .rst(rst), .bx_sync(bx_sync), .ga_pins(ga_pins), .rx_delay(rx_delay),
        .bc0(bc0), .cmd_bx(cmd_bx), .resync(resync),
        .bx_phase(bx_phase), .bx(bx), .slot(slot), .fc(fc), .fn(fn), .fn_zero(fn_zero), .fvalid(fvalid),
        .synced(synced), .timing_err(timing_err), .bc0_mismatch(bc0_mismatch),
        .bc0_errors(bc0_errors));

    ttc_rx dut_ttc (
        .clk120(clk), .rst(rst), .ttc_l1a(ttc_l1a), .ttc_cmd(ttc_cmd),
        .bx_phase(bx_phase), .bx(bx), .ttc_phase(ttc_phase), .l1_latency(l1_latency),
        .bc0(bc0), .ec0(ec0), .spy_start(spy_start), .playback_start(playback_start),
        .bank_swap(bank_swap), .resync(resync), .cmd_arg(cmd_arg), .cmd_bx(cmd_bx),
        .cmd_errors(cmd_errors), .acc_valid(acc_valid), .acc_bx(acc_bx));

    // pulse monitors
    integer count_bc0 = 0, count_ec0 = 0, count_spy = 0, count_play = 0;
    integer count_swap = 0, count_resync = 0, count_acc = 0;
    reg [11:0] last_acc_bx = 12'd0;

    always @(posedge clk) begin
        if (bc0)            count_bc0    = count_bc0 + 1;
        if (ec0)            count_ec0    = count_ec0 + 1;
        if (spy_start)      count_spy    = count_spy + 1;
        if (playback_start) count_play   = count_play + 1;
        if (bank_swap)      count_swap   = count_swap + 1;
        if (resync)         count_resync = count_resync + 1;
        if (acc_valid) begin
            count_acc   = count_acc + 1;
            last_acc_bx = acc_bx;
        end
    end

    // crossing and frame monitor
    // With the crossing of the adopted BC0 start bit as offset, every cycle
    // must show bx = true_bx - offset and the event frame derived from it.
    reg         watch = 1'b0;
    reg  [11:0] offset = 12'd0;
    integer     watch_errors = 0;
    integer     frame_errors = 0;
    integer     frame_cycles = 0;
    integer     position, x, expect_fc, expect_fn;

    always @(posedge clk) begin
        if (watch) begin
            if (bx_phase != true_phase || bx != (true_bx + ORBIT - offset) % ORBIT)
                watch_errors = watch_errors + 1;
            if (fvalid) begin
                position  = ((true_bx + ORBIT - offset) % ORBIT) * 3 + true_phase;
                x         = (position - 3 * slot - rx_delay - P_RX + 17 + 4 * 3 * ORBIT) % (3 * ORBIT);
                expect_fc = x % 18;
                expect_fn = x / 18;
                frame_cycles = frame_cycles + 1;
                if (fc != expect_fc || fn != expect_fn || fn_zero != (expect_fn == 0))
                    frame_errors = frame_errors + 1;
            end
        end
    end

    // frame against the reference form
    // A second frame counter and the compare-into-fc form it replaced get the
    // same random stimulus, and every output must agree on every cycle. Events
    // are drawn more often near the force so that adopts, phase losses,
    // RX_DELAY moves and resets meet it.
    reg         random_rst = 1'b1;
    reg         random_sync_skip = 1'b0;
    reg  [4:0]  random_ga = 5'd9;
    reg  [15:0] random_delay = 16'd40;
    reg         random_bc0 = 1'b0;
    reg  [11:0] random_cmd_bx = 12'd0;
    reg         random_resync = 1'b0;
    wire        random_sync = (true_phase == 2'd0) != random_sync_skip;

    wire [1:0]  new_phase, old_phase;
    wire [11:0] new_bx, old_bx;
    wire [2:0]  new_slot, old_slot;
    wire [4:0]  new_fc, old_fc;
    wire [9:0]  new_fn, old_fn;
    wire        new_zero, old_zero, new_last, old_last, new_valid, old_valid;
    wire        new_fn_zero;
    wire        new_synced, old_synced, new_err, old_err, new_mismatch, old_mismatch;
    wire [15:0] new_errors, old_errors;

    bx_frame #(.P_RX(P_RX)) frame_new (
        .clk120(clk), .rst(random_rst), .bx_sync(random_sync), .ga_pins(random_ga),
        .rx_delay(random_delay), .bc0(random_bc0), .cmd_bx(random_cmd_bx), .resync(random_resync),
        .bx_phase(new_phase), .bx(new_bx), .slot(new_slot), .fc(new_fc), .fn(new_fn),
        .fn_zero(new_fn_zero), .frame_zero(new_zero), .frame_last(new_last), .fvalid(new_valid), .synced(new_synced),
        .timing_err(new_err), .bc0_mismatch(new_mismatch), .bc0_errors(new_errors));

    bx_frame_reference #(.P_RX(P_RX)) frame_old (
        .clk120(clk), .rst(random_rst), .bx_sync(random_sync), .ga_pins(random_ga),
        .rx_delay(random_delay), .bc0(random_bc0), .cmd_bx(random_cmd_bx), .resync(random_resync),
        .bx_phase(old_phase), .bx(old_bx), .slot(old_slot), .fc(old_fc), .fn(old_fn),
        .frame_zero(old_zero), .frame_last(old_last), .fvalid(old_valid), .synced(old_synced),
        .timing_err(old_err), .bc0_mismatch(old_mismatch), .bc0_errors(old_errors));

    // The reference has no fn_zero, so it is checked against the reference's fn.
    wire [63:0] new_outputs = {new_phase, new_bx, new_slot, new_fc, new_fn, new_fn_zero, new_zero, new_last,
                               new_valid, new_synced, new_err, new_mismatch, new_errors};
    wire [63:0] old_outputs = {old_phase, old_bx, old_slot, old_fc, old_fn, old_fn == 10'd0, old_zero, old_last,
                               old_valid, old_synced, old_err, old_mismatch, old_errors};

    integer random_cycles = 0;
    integer differences = 0;
    integer forces = 0, jumps = 0, valid_forces = 0, adopts = 0, moves = 0, phase_losses = 0;
    integer resets = 0, settled_forces = 0, taken_forces = 0;
    reg     settle_was_one = 1'b0, target_was_taken = 1'b0;
    reg     random_done = 1'b0;

    always @(negedge clk) begin
        if (!random_done) begin
            random_cycles = random_cycles + 1;
            if (new_outputs !== old_outputs) begin
                differences = differences + 1;
                if (differences <= 5)
                    $display("frame differs at %0t: fc %0d/%0d fn %0d/%0d last %b/%b valid %b/%b",
                             $time, new_fc, old_fc, new_fn, old_fn, new_last, old_last, new_valid, old_valid);
            end
            if (!random_rst) begin
                if (frame_old.frame_force) forces = forces + 1;
                if (frame_old.frame_force && old_fc != 5'd15) jumps = jumps + 1;
                if (frame_old.frame_force && old_valid) valid_forces = valid_forces + 1;
                if (frame_old.adopt) adopts = adopts + 1;
                if (frame_old.target_take && frame_old.target_move) moves = moves + 1;
                if (frame_old.phase_ok && random_sync != (old_phase == 2'd0)) phase_losses = phase_losses + 1;
                if (frame_old.frame_force && settle_was_one) settled_forces = settled_forces + 1;
                if (frame_old.frame_force && target_was_taken) taken_forces = taken_forces + 1;
            end
            settle_was_one = frame_old.settle == 3'd1;
            target_was_taken = frame_old.target_take;
        end
    end

    // Drawn at the falling edge: one event class at a time, at a low rate,
    // and in one orbit of three at a high rate from 16 cycles before the
    // target to 4 after it, so that the settle count can run out on the force
    // while the other orbits let the frame become valid.
    integer random_seed = 7;
    integer draw, distance;
    reg     near;
    reg     stormy = 1'b0;

    initial begin
        repeat (10) @(negedge clk);
        random_rst = 1'b0;
        while (random_cycles < 4000000) begin
            @(negedge clk);
            random_bc0 = 1'b0;
            random_resync = 1'b0;
            random_sync_skip = 1'b0;
            distance = frame_old.position - frame_old.target;
            if (frame_old.frame_force)
                stormy = {$random(random_seed)} % 3 == 0;
            near = stormy && frame_old.target_ready && distance >= -16 && distance <= 4;
            draw = {$random(random_seed)} % (near ? 16 : 200000);
            case (draw)
                0: begin
                    random_rst = 1'b1;
                    resets = resets + 1;
                    repeat (1 + {$random(random_seed)} % 4) @(negedge clk);
                    random_rst = 1'b0;
                end
                1, 2: random_sync_skip = 1'b1;
                3, 4, 5: random_delay = ({$random(random_seed)} % 4 == 0) ? $random(random_seed)
                                                                         : random_delay + {$random(random_seed)} % 7 - 3;
                6, 7, 8, 9: begin
                    random_bc0 = 1'b1;
                    random_cmd_bx = ({$random(random_seed)} % 2 == 0) ? 12'd0
                                  : {$random(random_seed)} % ORBIT;
                end
                10: random_resync = 1'b1;
                11: random_ga = $random(random_seed);
                default: ;
            endcase
        end
        random_done = 1'b1;
    end

    integer release_phase, cycle, phase_errors, syncs_seen;
    integer errors_before;

    initial begin
        // crossing phase after each reset release position
        for (release_phase = 0; release_phase < 3; release_phase = release_phase + 1) begin
            rst = 1'b1;
            repeat (5) @(negedge clk);
            while (true_phase != release_phase) @(negedge clk);
            rst = 1'b0;
            phase_errors = 0;
            syncs_seen   = 0;
            repeat (4) @(negedge clk);
            for (cycle = 0; cycle < 30; cycle = cycle + 1) begin
                @(negedge clk);
                if (bx_phase != true_phase) phase_errors = phase_errors + 1;
            end
            check(phase_errors == 0, "crossing phase follows bx_sync");
            check(timing_err && !fvalid, "timing error before BC0");
        end

        // first BC0 sets the count
        check(slot == 3'd3, "slot is the geographic address modulo 6");
        send_command(4'd1, 12'd0, 1'b0, 12'd0);
        check(count_bc0 == 1 && synced, "first BC0 synchronizes");
        offset = 12'd0;
        watch  = 1'b1;
        wait_crossing(12'd0);
        wait_crossing(12'd0);
        check(fvalid && !timing_err, "frame valid within an orbit of BC0");
        check(frame_cycles > 1000 && frame_errors == 0, "event frame position");
        check(watch_errors == 0, "crossing count after first BC0");

        // matching BC0
        send_command(4'd1, 12'd0, 1'b0, 12'd0);
        check(count_bc0 == 2 && !bc0_mismatch && bc0_errors == 0, "matching BC0 accepted");

        // command decoding and parity
        send_command(4'd2, 12'd0, 1'b0, 12'd300);
        check(count_ec0 == 1, "EC0 decoded");
        send_command(4'd3, 12'h5A3, 1'b0, 12'd400);
        check(count_spy == 1 && cmd_arg == 12'h5A3, "SPY_START with argument");
        send_command(4'd4, 12'hA5C, 1'b0, 12'd500);
        check(count_play == 1 && cmd_arg == 12'hA5C, "PLAYBACK_START with argument");
        send_command(4'd5, 12'd0, 1'b0, 12'd600);
        check(count_swap == 1, "BANK_SWAP decoded");
        send_command(4'd3, 12'h001, 1'b1, 12'd700);
        check(cmd_errors == 16'd1 && count_spy == 1 && cmd_arg == 12'd0, "bad parity counted and ignored");
        send_command(4'd1, 12'd0, 1'b1, 12'd800);
        check(cmd_errors == 16'd2 && count_bc0 == 2, "BC0 with bad parity ignored");
        check(watch_errors == 0 && frame_errors == 0, "count kept through commands");

        // L1 accepts, with and without wrap
        @(negedge clk); l1a_at = 12'd1000; l1a_armed = 1'b1;
        wait_crossing(12'd1010);
        check(count_acc == 1 && last_acc_bx == 12'd900, "accept crossing minus latency");
        @(negedge clk); l1a_at = 12'd30; l1a_armed = 1'b1;
        wait_crossing(12'd40);
        check(count_acc == 2 && last_acc_bx == ORBIT + 30 - 100, "accept crossing wraps");

        // single BC0 at a wrong count
        send_command(4'd1, 12'd0, 1'b0, 12'd1234);
        check(bc0_mismatch && bc0_errors == 16'd1, "BC0 mismatch flagged and counted");
        check(watch_errors == 0 && frame_errors == 0 && fvalid, "mismatching BC0 ignored");

        // three BC0s one orbit apart at one wrong count are adopted
        errors_before = bc0_errors;
        send_command(4'd1, 12'd0, 1'b0, 12'd2000);
        send_command(4'd1, 12'd0, 1'b0, 12'd2000);
        check(bc0_errors == errors_before + 2 && watch_errors == 0, "two BC0s at a new count ignored");
        watch = 1'b0;
        send_command(4'd1, 12'd0, 1'b0, 12'd2000);
        offset = 12'd2000;
        watch_errors = 0;
        frame_cycles = 0;
        watch = 1'b1;
        wait_crossing(12'd2100);
        check(watch_errors == 0 && synced, "third BC0 at the same count adopted");
        frame_cycles = 0;
        wait_crossing(12'd2100);
        wait_crossing(12'd2100);
        check(fvalid && frame_cycles > 1000 && frame_errors == 0, "frame follows the adopted count");

        // BC0s that are not one orbit apart are not adopted
        errors_before = bc0_errors;
        send_command(4'd1, 12'd0, 1'b0, 12'd100);
        wait_crossing(12'd50);
        wait_crossing(12'd200);
        send_command(4'd1, 12'd0, 1'b0, 12'd100);
        send_command(4'd1, 12'd0, 1'b0, 12'd100);
        check(bc0_errors == errors_before + 3 && watch_errors == 0, "BC0s two orbits apart not adopted");

        // RESYNC takes the next BC0 whatever its count
        send_command(4'd6, 12'd0, 1'b0, 12'd500);
        check(count_resync == 1, "RESYNC decoded");
        watch = 1'b0;
        send_command(4'd1, 12'd0, 1'b0, 12'd0);
        offset = 12'd0;
        watch_errors = 0;
        watch = 1'b1;
        wait_crossing(12'd100);
        check(watch_errors == 0 && synced, "BC0 after RESYNC adopted");

        // false BC0 after a restart is corrected without RESYNC
        watch = 1'b0;
        @(negedge clk); rst = 1'b1;
        repeat (7) @(negedge clk); rst = 1'b0;
        send_command(4'd1, 12'd0, 1'b0, 12'd777);
        check(synced, "first BC0 after restart taken");
        send_command(4'd1, 12'd0, 1'b0, 12'd0);
        send_command(4'd1, 12'd0, 1'b0, 12'd0);
        send_command(4'd1, 12'd0, 1'b0, 12'd0);
        offset = 12'd0;
        watch_errors = 0;
        frame_cycles = 0;
        frame_errors = 0;
        watch = 1'b1;
        wait_crossing(12'd0);
        wait_crossing(12'd0);
        check(watch_errors == 0 && bc0_errors == 16'd3, "true BC0s realign after a false one");
        check(fvalid && frame_cycles > 1000 && frame_errors == 0, "frame realigned after restart");

        // RX_DELAY change drops the frame between two events and moves it
        watch = 1'b0;
        wait_crossing(12'd1000);
        @(negedge clk);
        rx_delay = 16'd121;
        for (cycle = 0; cycle < 60 && fvalid; cycle = cycle + 1) @(negedge clk);
        check(!fvalid && timing_err, "frame dropped after an RX_DELAY change");
        check(fc == 5'd0, "frame dropped at the end of an event");
        for (cycle = 0; cycle < 3 * ORBIT && !fvalid; cycle = cycle + 1) @(negedge clk);
        check(fvalid && fc == 5'd17 && fn == 10'd593, "frame valid again at the new event 0");
        frame_cycles = 0;
        frame_errors = 0;
        watch_errors = 0;
        watch = 1'b1;
        wait_crossing(12'd0);
        wait_crossing(12'd0);
        check(fvalid && frame_cycles > 1000 && frame_errors == 0, "frame follows RX_DELAY");

        // the target is computed again all the time
        repeat (200) @(negedge clk);
        check(fvalid && frame_errors == 0, "frame kept while RX_DELAY is unchanged");

        // frame against the reference form
        wait (random_done);
        $display("reference compare: %0d cycles, %0d differing, %0d forces (%0d moving fc, %0d while valid, %0d as settle ran out, %0d on a new target), %0d adopts, %0d RX_DELAY moves, %0d phase losses, %0d resets",
                 random_cycles, differences, forces, jumps, valid_forces, settled_forces, taken_forces, adopts, moves, phase_losses, resets);
        check(differences == 0, "frame outputs equal to the reference form");
        check(forces > 50 && jumps > 10 && valid_forces > 10, "forces while valid and moving fc");
        check(adopts > 10 && moves > 10 && phase_losses > 10 && resets > 5, "adopts, moves, phase losses and resets");
        check(settled_forces > 0 && taken_forces > 0, "forces as settle runs out and on a new target");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tb_ttc_frame failed");
        $finish;
    end

    initial begin
        #50000000;
        $fatal(1, "tb_ttc_frame timed out");
    end

endmodule

// The frame counter with the force compared straight into fc, as it was
// before the force was registered
module bx_frame_reference #(
    parameter P_RX = 0
) (
    input  wire         clk120,
    input  wire         rst,

    input  wire         bx_sync,
    input  wire [4:0]   ga_pins,
    input  wire [15:0]  rx_delay,

    input  wire         bc0,
    input  wire [11:0]  cmd_bx,
    input  wire         resync,

    output reg  [1:0]   bx_phase,
    output reg  [11:0]  bx,
    output reg  [2:0]   slot,
    output reg  [4:0]   fc,
    output reg  [9:0]   fn,
    output reg          frame_zero,
    output reg          frame_last,
    output reg          fvalid,
    output reg          synced,
    output wire         timing_err,
    output reg          bc0_mismatch,
    output reg  [15:0]  bc0_errors
);

    localparam [11:0] ORBIT        = 12'd3564;
    localparam [13:0] ORBIT_CYCLES = 14'd10692;
    localparam [16:0] REDUCE_BASE  = 17'd10692 - 17'd21 + P_RX;

    // geographic address
    wire [4:0] ga;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_ga_sync
            sync_bit u_sync (.clk(clk120), .rst(rst), .d(ga_pins[i]), .q(ga[i]));
        end
    endgenerate

    function [2:0] slot_of(input [4:0] address);
        reg [4:0] rest;
        begin
            rest = address;
            if (rest >= 5'd24) rest = rest - 5'd24;
            if (rest >= 5'd12) rest = rest - 5'd12;
            if (rest >= 5'd6)  rest = rest - 5'd6;
            slot_of = rest[2:0];
        end
    endfunction

    always @(posedge clk120 or posedge rst) begin
        if (rst)
            slot <= 3'd0;
        else
            slot <= slot_of(ga);
    end

    // crossing phase
    reg phase_ok;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            bx_phase <= 2'd0;
            phase_ok <= 1'b0;
        end else begin
            if (bx_sync)
                bx_phase <= 2'd1;
            else
                bx_phase <= (bx_phase == 2'd2) ? 2'd0 : bx_phase + 2'd1;
            if (bx_sync != (bx_phase == 2'd0))
                phase_ok <= 1'b0;
            else if (bx_sync)
                phase_ok <= 1'b1;
        end
    end

    wire crossing_end = (bx_phase == 2'd2);

    // BC0 check
    wire [12:0] bc0_diff = {1'b0, bx} - {1'b0, cmd_bx};
    wire [11:0] bc0_count = bc0_diff[12] ? bc0_diff[11:0] + ORBIT : bc0_diff[11:0];

    reg [11:0] orbit_timer;
    reg [11:0] streak_bx;
    reg [1:0]  streak;
    reg        resync_pending;
    reg        adopt;
    reg        adopt_step;
    reg [11:0] adopt_count;
    reg [2:0]  settle;

    wire streak_next = (streak != 2'd0) && (cmd_bx == streak_bx) && (orbit_timer == ORBIT);

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            orbit_timer    <= 12'd0;
            streak_bx      <= 12'd0;
            streak         <= 2'd0;
            resync_pending <= 1'b0;
            adopt          <= 1'b0;
            adopt_step     <= 1'b0;
            adopt_count    <= 12'd0;
            synced         <= 1'b0;
            bc0_mismatch   <= 1'b0;
            bc0_errors     <= 16'd0;
        end else begin
            adopt <= 1'b0;
            if (crossing_end && orbit_timer != 12'hFFF)
                orbit_timer <= orbit_timer + 12'd1;
            if (resync) begin
                resync_pending <= 1'b1;
                bc0_mismatch   <= 1'b0;
            end

            if (bc0) begin
                orbit_timer <= crossing_end ? 12'd1 : 12'd0;
                adopt_count <= bc0_count;
                adopt_step  <= (bx_phase != 2'd0);
                if (!synced || resync_pending) begin
                    adopt  <= 1'b1;
                    streak <= 2'd0;
                end else if (cmd_bx == 12'd0) begin
                    streak <= 2'd0;
                end else begin
                    bc0_mismatch <= 1'b1;
                    if (bc0_errors != 16'hFFFF)
                        bc0_errors <= bc0_errors + 16'd1;
                    streak_bx <= cmd_bx;
                    if (!streak_next)
                        streak <= 2'd1;
                    else if (streak == 2'd2) begin
                        streak <= 2'd0;
                        adopt  <= 1'b1;
                    end else
                        streak <= streak + 2'd1;
                end
            end

            if (adopt) begin
                synced         <= 1'b1;
                resync_pending <= 1'b0;
            end
            if (!phase_ok)
                synced <= 1'b0;
        end
    end

    // crossing counter
    // The adopted count is applied one cycle after the BC0 pulse, so it is
    // advanced by the crossing boundary that falls in between, if any.
    always @(posedge clk120 or posedge rst) begin
        if (rst)
            bx <= 12'd0;
        else if (adopt)
            bx <= adopt_step ? ((adopt_count == ORBIT - 12'd1) ? 12'd0 : adopt_count + 12'd1)
                             : adopt_count;
        else if (crossing_end)
            bx <= (bx == ORBIT - 12'd1) ? 12'd0 : bx + 12'd1;
    end

    // frame start position
    // The target is the orbit cycle four before the first nibble of event 0,
    // reduced modulo the orbit by repeated subtraction because it changes
    // only with RX_DELAY and the slot.
    reg [16:0] reduce;
    reg [13:0] target;
    reg        target_ready;
    reg        reduce_busy;

    // A changed target is taken only at fc 16 and drops the frame there, so
    // that the frame stops being valid between two events. Dropped at any
    // other cycle, or moved by the force while valid, an event would be cut
    // after some of its windows had entered the scorers.
    wire reduced     = reduce_busy && reduce < {3'd0, ORBIT_CYCLES};
    wire target_move = reduced && target_ready && reduce[13:0] != target;
    wire target_take = reduced && (!target_move || fc == 5'd16);

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            reduce       <= 17'd0;
            target       <= 14'd0;
            target_ready <= 1'b0;
            reduce_busy  <= 1'b0;
        end else if (!reduce_busy) begin
            reduce      <= {13'd0, slot, 1'b0} + {14'd0, slot} + {1'b0, rx_delay} + REDUCE_BASE;
            reduce_busy <= 1'b1;
        end else if (!reduced) begin
            reduce <= reduce - {3'd0, ORBIT_CYCLES};
        end else if (target_take) begin
            reduce_busy  <= 1'b0;
            target       <= reduce[13:0];
            target_ready <= 1'b1;
        end
    end

    // event frame
    reg [13:0] position;
    reg        aligned;

    wire frame_force = target_ready && settle == 3'd0 && position == target;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            position <= 14'd0;
            settle   <= 3'd7;
            aligned  <= 1'b0;
            fc       <= 5'd0;
            fn       <= 10'd0;
            frame_zero <= 1'b1;
            frame_last <= 1'b0;
            fvalid   <= 1'b0;
        end else begin
            position <= {bx, 1'b0} + {2'd0, bx} + {12'd0, bx_phase};

            if (adopt || !phase_ok)
                settle <= 3'd7;
            else if (settle != 3'd0)
                settle <= settle - 3'd1;

            // frame_zero marks nibble 0 of event 0 from a register, because
            // the payload path's whitening restart fans out to every lane.
            frame_zero <= fc == 5'd17 && fn == 10'd593;

            // frame_last is fc == 17 from a register, for the payload path's
            // flag stage on the other side of the die
            frame_last <= fc == 5'd16 && !frame_force;

            // We force the frame into nibble 16 of the last event, because the
            // skew buffers are read two nibbles ahead of fc. Forced straight to
            // nibble 0, the first event 0 read nibbles 0 and 1 from the old
            // frame's addresses and missed fvalid on nibble 0, yet went out
            // without an error flag.
            if (frame_force) begin
                fc <= 5'd16;
                fn <= 10'd593;
            end else if (fc == 5'd17) begin
                fc <= 5'd0;
                fn <= (fn == 10'd593) ? 10'd0 : fn + 10'd1;
            end else begin
                fc <= fc + 5'd1;
            end

            if (adopt || !phase_ok || (target_take && target_move))
                aligned <= 1'b0;
            else if (frame_force)
                aligned <= 1'b1;

            fvalid <= synced && aligned && phase_ok;
        end
    end

    assign timing_err = !fvalid;

endmodule
