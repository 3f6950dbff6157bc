`timescale 1ns / 1ps

// Unit testbench of link_rx with frames driven as nibbles in clk120
module tb_link_rx;

    localparam ORBIT = 60;
    localparam P_LINK = 1;
    localparam LATEST = 71;

    reg clk = 1'b0;
    always #4.1667 clk = !clk;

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

    // Whitening sequence of one orbit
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

    // Lane stimulus settings
    integer delay [0:31];
    integer event_shift [0:31];
    integer bad_first [0:31];
    integer bad_last [0:31];
    reg     no_marker [0:31];
    reg     random_payload;

    function payload_bit;
        input integer lane;
        input integer n;
        input integer j;
        reg [31:0] h;
        begin
            h = n * 32'h9E3779B1 + lane * 32'h85EBCA77 + j * 32'hC2B2AE3D;
            h = h ^ (h >> 15);
            h = h * 32'h2C1B3C6D;
            payload_bit = random_payload & h[17];
        end
    endfunction

    function [71:0] make_frame;
        input integer lane;
        input integer global_event;
        integer n, j;
        reg [7:0] crc;
        reg [71:0] f;
        begin
            n = (global_event + event_shift[lane]) % ORBIT;
            f = 72'd0;
            f[0] = n == 0 && !no_marker[lane];
            for (j = 1; j < 64; j = j + 1)
                f[j] = payload_bit(lane, n, j - 1) ^ whiten[64 * n + j];
            crc = 8'hFF;
            for (j = 0; j < 64; j = j + 1)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ f[j]) ? 8'h07 : 8'h00);
            for (j = 0; j < 8; j = j + 1)
                f[64 + j] = crc[7 - j];
            if (global_event >= bad_first[lane] && global_event <= bad_last[lane])
                f[71] = !f[71];
            make_frame = f;
        end
    endfunction

    // Serial streams, four bits per cycle
    integer cycle = 0;
    reg [127:0] nib_lanes;
    reg [71:0]  frame_now [0:31];
    integer     frame_event [0:31];
    integer     lane, position, q, e;

    always @(posedge clk) begin
        for (lane = 0; lane < 32; lane = lane + 1) begin
            for (position = 0; position < 4; position = position + 1) begin
                q = 4 * cycle + position - delay[lane];
                if (q < 0) begin
                    nib_lanes[4 * lane + position] <= 1'b0;
                end else begin
                    e = q / 72;
                    if (e != frame_event[lane]) begin
                        frame_now[lane] = make_frame(lane, e);
                        frame_event[lane] = e;
                    end
                    nib_lanes[4 * lane + position] <= frame_now[lane][q % 72];
                end
            end
        end
        cycle <= cycle + 1;
    end

    // Event frame. Nibble 17 of event e of the latest lane is in nib_lanes
    // at cycle 18 e + (71 + LATEST) / 4 + 1, and rx_nib shows it P_LINK
    // cycles later.
    localparam FRAME_START = (71 + LATEST) / 4 + 1 + P_LINK - 17;

    reg  [4:0] fc = 5'd0;
    reg  [9:0] fn = 10'd0;
    reg        fvalid = 1'b1;
    integer    read_event = 0;

    // Free-running frame, as before synchronization. From frame position
    // free_from the frame runs free_shift cycles ahead with fvalid low, and at
    // sync_at it is forced to the start of event 0, with fvalid rising one
    // cycle later as bx_frame does.
    integer    free_from = -1;
    integer    sync_at = -1;
    integer    free_shift = 0;
    integer    number_shift = 0;
    integer    frame_position, frame_shifted;
    reg        frame_free = 1'b0;

    always @(posedge clk) begin
        if (cycle + 1 >= FRAME_START) begin
            frame_position = cycle + 1 - FRAME_START;
            frame_shifted = frame_position >= free_from && frame_position < sync_at
                          ? frame_position + free_shift : frame_position;
            fc <= frame_shifted % 18;
            fn <= (frame_shifted / 18 + number_shift) % ORBIT;
            read_event <= frame_shifted / 18;
            frame_free <= frame_position >= free_from && frame_position <= sync_at;
        end
    end

    // Device under test
    reg         rst = 1'b1;
    reg  [31:0] lane_reset = 32'd0;
    wire [127:0] rx_nib;
    wire [31:0] rx_ok;
    wire [31:0] lane_locked;
    wire [31:0] lane_aligned;

    link_rx #(.LAST_EVENT(ORBIT - 1)) dut (
        .clk120(clk),
        .rst({4{rst}}),
        .rx_nib_l(nib_lanes[63:0]),
        .rx_nib_r(nib_lanes[127:64]),
        .fc(fc),
        .fn(fn),
        .fn_zero(fn == 10'd0),
        .fvalid(fvalid && !frame_free),
        .lane_reset(lane_reset),
        .rx_nib(rx_nib),
        .rx_ok(rx_ok),
        .lane_locked(lane_locked),
        .lane_aligned(lane_aligned)
    );

    // Per-event record of rx_ok and data
    reg  [71:0] expected [0:31];
    reg  [31:0] data_ok;
    reg  [31:0] event_ok;
    reg  [31:0] data_match;
    integer     ok_count [0:31];
    integer     events_seen = 0;
    integer     l;
    reg  [31:0] ever_aligned = 32'd0;
    reg  [31:0] ever_locked = 32'd0;
    reg  [31:0] ever_lost = 32'd0;
    reg  [31:0] aligned_before = 32'd0;
    reg         clear_request = 1'b0;

    // Counters are cleared here on request, so that clearing and counting
    // never race at one clock edge.
    always @(posedge clk) begin
        if (clear_request) begin
            for (l = 0; l < 32; l = l + 1)
                ok_count[l] = 0;
            ever_aligned = 32'd0;
            ever_locked = 32'd0;
            ever_lost = 32'd0;
            clear_request = 1'b0;
        end
        ever_aligned = ever_aligned | lane_aligned;
        ever_locked = ever_locked | lane_locked;
        ever_lost = ever_lost | (aligned_before & ~lane_aligned);
        aligned_before = lane_aligned;
        if (!rst && cycle >= FRAME_START) begin
            if (fc == 5'd0) begin
                for (l = 0; l < 32; l = l + 1)
                    expected[l] = make_frame(l, read_event);
                data_ok = 32'hFFFF_FFFF;
            end
            for (l = 0; l < 32; l = l + 1)
                if (rx_nib[4 * l +: 4] !== expected[l][4 * fc +: 4])
                    data_ok[l] = 1'b0;
            if (fc == 5'd17) begin
                event_ok = rx_ok;
                data_match = data_ok;
                events_seen = events_seen + 1;
                for (l = 0; l < 32; l = l + 1)
                    if (rx_ok[l])
                        ok_count[l] = ok_count[l] + 1;
            end
        end
    end

    task wait_events;
        input integer count;
        integer target;
        begin
            target = events_seen + count;
            while (events_seen < target)
                @(posedge clk);
        end
    endtask

    task wait_event_start;
        begin
            @(posedge clk);
            while (fc != 5'd0)
                @(posedge clk);
        end
    endtask

    task wait_all_locked;
        input [31:0] lanes;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while ((lane_locked & lanes) != lanes && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
        end
    endtask

    task reset_lanes;
        input [31:0] lanes;
        begin
            lane_reset <= lanes;
            @(posedge clk);
            lane_reset <= 32'd0;
            repeat (2) @(posedge clk);
        end
    endtask

    task clear_counts;
        begin
            clear_request = 1'b1;
            @(posedge clk);
            @(posedge clk);
        end
    endtask

    // Stimulus and checks
    integer batch, i, first_bad;
    reg     good;
    reg [31:0] all_ok;
    integer restart_failures;

    initial begin
        random_payload = 1'b0;
        for (i = 0; i < 32; i = i + 1) begin
            delay[i] = LATEST;
            event_shift[i] = 0;
            bad_first[i] = -1;
            bad_last[i] = -2;
            no_marker[i] = 1'b0;
            frame_event[i] = -1;
            ok_count[i] = 0;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // Lock from every bit offset on all-zero payload
        for (batch = 0; batch < 3; batch = batch + 1) begin
            for (i = 0; i < 32; i = i + 1) begin
                delay[i] = (i + 32 * batch) % 72;
                frame_event[i] = -1;
            end
            reset_lanes(32'hFFFF_FFFF);
            wait_all_locked(32'hFFFF_FFFF, 40000);
            check(lane_locked == 32'hFFFF_FFFF, "every lane locks from its bit offset");
            check(lane_aligned == 32'hFFFF_FFFF, "every lane aligned");
            wait_events(2);
            clear_counts;
            all_ok = 32'hFFFF_FFFF;
            for (i = 0; i < 20; i = i + 1) begin
                wait_events(1);
                all_ok = all_ok & event_ok & data_match;
            end
            check(all_ok == 32'hFFFF_FFFF, "rx_ok and data in 20 events after lock");
        end

        // Skew window: 24 cycles earlier than the latest lane still works
        random_payload = 1'b1;
        delay[0] = LATEST - 96;
        delay[1] = LATEST - 96 + 1;
        for (i = 0; i < 32; i = i + 1)
            frame_event[i] = -1;
        reset_lanes(32'h0000_0003);
        wait_all_locked(32'hFFFF_FFFF, 40000);
        check(lane_locked == 32'hFFFF_FFFF, "lanes 24 cycles early lock");
        wait_events(2);
        all_ok = 32'hFFFF_FFFF;
        for (i = 0; i < 20; i = i + 1) begin
            wait_events(1);
            all_ok = all_ok & event_ok & data_match;
        end
        check(all_ok == 32'hFFFF_FFFF, "random payload received on every lane");

        // One cycle later than the latest lane: every read finds the frame of
        // two events before, out of step with the event number
        delay[2] = LATEST + 4;
        frame_event[2] = -1;
        reset_lanes(32'h0000_0004);
        clear_counts;
        wait_events(ORBIT + 100);
        check(lane_aligned[2] === 1'b1, "late lane stays aligned");
        check(ok_count[2] == 0 && ever_locked[2] === 1'b0,
              "lane one cycle late never gives rx_ok and never locks");
        delay[2] = LATEST;
        frame_event[2] = -1;
        reset_lanes(32'h0000_0004);
        wait_all_locked(32'hFFFF_FFFF, 40000);
        check(lane_locked[2] === 1'b1, "lane locks again inside the window");

        // Three bad frames keep the lock, four lose it
        wait_event_start;
        first_bad = read_event + 4;
        bad_first[3] = first_bad;
        bad_last[3] = first_bad + 2;
        clear_counts;
        wait_events(12);
        check(ok_count[3] == 9, "three bad frames give three events with rx_ok 0");
        check(lane_locked[3] === 1'b1 && lane_aligned[3] === 1'b1,
              "three bad frames keep the lock");
        check(ok_count[4] == 12, "neighbour lane unaffected");

        wait_event_start;
        first_bad = read_event + 4;
        bad_first[3] = first_bad;
        bad_last[3] = first_bad + 3;
        wait_events(9);
        check(lane_aligned[3] === 1'b0 && lane_locked[3] === 1'b0,
              "four bad frames send the lane to search");
        wait_all_locked(32'hFFFF_FFFF, 40000);
        check(lane_locked[3] === 1'b1, "lane relocks by itself after loss");

        // Marker rules
        event_shift[9] = 6;
        event_shift[13] = 5;
        no_marker[10] = 1'b1;
        frame_event[9] = -1;
        frame_event[10] = -1;
        frame_event[13] = -1;
        reset_lanes(32'h0000_2600);
        clear_counts;
        wait_events(ORBIT + 80);
        check(lane_aligned[9] === 1'b1 && ever_locked[9] === 1'b0,
              "marker in the wrong event: aligned, never locked");
        check(lane_aligned[10] === 1'b1 && ever_locked[10] === 1'b0,
              "missing marker: aligned, never locked");
        check(ever_locked[13] === 1'b0 && ok_count[13] == 0,
              "marker an odd number of events away: never locked");
        check(ok_count[9] == 0 && ok_count[10] == 0, "no rx_ok without lock");

        event_shift[9] = 0;
        event_shift[13] = 0;
        no_marker[10] = 1'b0;
        frame_event[9] = -1;
        frame_event[10] = -1;
        frame_event[13] = -1;
        wait_all_locked(32'hFFFF_FFFF, 40000);
        check(lane_locked[10:9] === 2'b11 && lane_locked[13] === 1'b1,
              "marker restored: lanes lock");

        // A misplaced marker on a locked lane drops the lock at once
        wait_event_start;
        event_shift[11] = 6;
        frame_event[11] = -1;
        for (i = 0; i < ORBIT && lane_locked[11] === 1'b1; i = i + 1)
            wait_events(1);
        check(lane_locked[11] === 1'b0 && fn == ORBIT - 6 + 1,
              "misplaced marker drops the lock in its event");
        check(event_ok[11] === 1'b0 && event_ok[12] === 1'b1,
              "misplaced marker gives rx_ok 0 in its event");
        check(lane_aligned[11] === 1'b1, "misplaced marker keeps the alignment");
        event_shift[11] = 0;
        frame_event[11] = -1;

        // No lock without the event frame
        wait_all_locked(32'hFFFF_FFFF, 12000);
        fvalid <= 1'b0;
        wait_events(2);
        check(lane_locked == 32'd0 && rx_ok == 32'd0, "no lock and no rx_ok without fvalid");
        check(lane_aligned == 32'hFFFF_FFFF, "alignment held without fvalid");
        fvalid <= 1'b1;
        wait_all_locked(32'hFFFF_FFFF, 12000);
        check(lane_locked == 32'hFFFF_FFFF, "lock returns with fvalid");

        // Frame restart at synchronization
        for (i = 0; i < 32; i = i + 1) begin
            delay[i] = i == 31 ? LATEST - 96 : LATEST - 3 * i;
            frame_event[i] = -1;
        end
        reset_lanes(32'hFFFF_FFFF);
        wait_all_locked(32'hFFFF_FFFF, 40000);
        check(lane_locked == 32'hFFFF_FFFF, "lanes 0 to 24 cycles early lock");

        // Every phase and parity of the free-running frame. Lanes more than
        // 16 cycles early have written event 0 before the restart, and the
        // free-running reads must leave their slot valid.
        restart_failures = 0;
        for (free_shift = 1; free_shift < 36; free_shift = free_shift + 1) begin
            wait_event_start;
            free_from = 18 * (read_event + 2);
            sync_at = 18 * ORBIT * (free_from / (18 * ORBIT) + 1);
            if (sync_at - free_from < 18 * 4)
                sync_at = sync_at + 18 * ORBIT;
            while (cycle + 1 - FRAME_START < sync_at + 18 + 4)
                @(posedge clk);
            if (lane_locked != 32'hFFFF_FFFF) begin
                restart_failures = restart_failures + 1;
                $display("frame restart %0d cycles off: lanes locked %h after event 0",
                         free_shift, lane_locked);
            end
        end
        free_shift = 0;
        check(restart_failures == 0, "every lane locks in event 0 after a frame restart");
        wait_events(2);
        clear_counts;
        wait_events(20);
        check(ok_count[31] == 20 && ok_count[0] == 20, "rx_ok after the frame restarts");

        // Event number two ahead of every lane's count. Lane 0 is read as it
        // arrives and the others from their slots, and both must drop the lock
        // long before event 0 shows the markers out of place.
        while (fn != 10'd10)
            @(posedge clk);
        number_shift = 2;
        clear_counts;
        wait_events(3);
        check(lane_locked == 32'd0, "event number out of step drops every lock");
        good = 1'b1;
        for (i = 0; i < 32; i = i + 1)
            if (ok_count[i] != 0)
                good = 1'b0;
        check(good, "no rx_ok while the event number is out of step");
        wait_event_start;
        number_shift = 0;
        wait_all_locked(32'hFFFF_FFFF, 40000);
        check(lane_locked == 32'hFFFF_FFFF, "lanes lock again with the event number in step");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tb_link_rx failed");
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "tb_link_rx timed out");
    end

endmodule
