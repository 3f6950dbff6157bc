// Unit testbench for payload_path
`timescale 1ns/1ps
module tb_payload_path;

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

    localparam [2:0] SLOT = 3'd2;

    // lane traffic
    // Payloads come from a hash of event, lane and epoch, so the expected
    // plain data of any frame can be formed again at any time.
    function [63:0] mix(input [63:0] value);
        reg [63:0] x;
        begin
            x = value;
            x = x ^ (x >> 33);
            x = x * 64'hFF51AFD7ED558CCD;
            x = x ^ (x >> 33);
            x = x * 64'hC4CEB9FE1A85EC53;
            mix = x ^ (x >> 33);
        end
    endfunction

    function [71:0] make_frame(input integer event_number, input integer lane, input integer epoch);
        reg [63:0] hash;
        reg [63:0] check_bits;
        begin
            hash       = mix({16'd0, epoch[15:0], lane[15:0], event_number[15:0]});
            check_bits = mix(hash);
            make_frame = {check_bits[7:0], hash[62:0], event_number == 0};
        end
    endfunction

    // frames of epochs 0 and 2, formed once
    reg [71:0] frame_table [0:2*594*32-1];
    integer    table_index;

    initial
        for (table_index = 0; table_index < 2 * 594 * 32; table_index = table_index + 1)
            frame_table[table_index] = make_frame(table_index / 32 % 594, table_index % 32,
                                                  table_index >= 594 * 32 ? 2 : 0);

    function [71:0] plain_frame(input integer event_number, input integer lane, input integer epoch);
        plain_frame = frame_table[(epoch == 2 ? 594 * 32 : 0) + 32 * (event_number % 594) + lane];
    endfunction

    function lane_ok(input integer event_number, input integer lane, input integer epoch);
        begin
            if (epoch == 2)
                lane_ok = 1'b0;
            else if (lane == 5)
                lane_ok = event_number % 2 == 0;
            else if (lane == 20)
                lane_ok = event_number % 3 != 0;
            else
                lane_ok = 1'b1;
        end
    endfunction

    // reference whitening, one step at a time
    reg [14:0] ref_state = 15'h7FFF;
    reg [63:0] ref_white;
    integer    step;

    task next_sequence(input integer event_number);
        reg x;
        begin
            if (event_number == 0)
                ref_state = 15'h7FFF;
            for (step = 0; step < 64; step = step + 1) begin
                x               = ref_state[14] ^ ref_state[13];
                ref_state       = {ref_state[13:0], x};
                ref_white[step] = x;
            end
        end
    endtask

    reg  [4:0]   fc = 5'd17;
    reg  [9:0]   fn = 10'd585;
    integer      epoch = 0;
    reg  [71:0]  line [0:31];
    reg  [31:0]  frame_ok_bits = 32'd0;
    integer      lane, k;

    wire [127:0] rx_nib;
    wire [31:0]  rx_ok = (fc == 5'd17) ? frame_ok_bits : 32'hDEADBEEF;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_rx
            assign rx_nib[4*g +: 4] = line[g][4*fc +: 4];
        end
    endgenerate

    // The generator runs on the rising edge with non-blocking updates, so
    // the design and the checks see one consistent frame position.
    reg [9:0] fn_new;

    always @(posedge clk) begin
        if (fc == 5'd17) begin
            fn_new = (fn == 10'd593) ? 10'd0 : fn + 10'd1;
            fc <= 5'd0;
            fn <= fn_new;
            next_sequence(fn_new);
            for (lane = 0; lane < 32; lane = lane + 1) begin
                line[lane] <= plain_frame(fn_new, lane, epoch) ^ {8'd0, ref_white[63:1], 1'b0};
                frame_ok_bits[lane] <= lane_ok(fn_new, lane, epoch);
            end
        end else begin
            fc <= fc + 5'd1;
        end
    end

    // design under test
    reg          rst = 1'b1;
    reg  [31:0]  lane_mask = 32'd0;
    reg  [6:0]   spy_frames = 7'd7;
    reg          playback_mode = 1'b0;
    reg          spy_start = 1'b0;
    reg          playback_start = 1'b0;
    reg  [11:0]  cmd_arg = 12'd0;
    reg          mem_req = 1'b0;
    reg          mem_we = 1'b0;
    reg  [15:0]  mem_addr = 16'd0;
    reg  [15:0]  mem_wdata = 16'd0;

    wire [2:0]   spy_status;
    wire         mem_ack, mem_err;
    wire [15:0]  mem_rdata;
    wire [127:0] pl_nib;
    wire [4:0]   pl_fc;
    wire [9:0]   pl_fn;
    wire         pl_valid, ev_flag_valid, ev_data_err, ev_timing_err;
    wire [31:0]  pl_ok;
    wire [9:0]   ev_flag_fn;
    wire [15:0]  lane_errors;

    payload_path dut (
        .clk120(clk), .rst(rst),
        .rx_nib(rx_nib), .fc(fc), .frame_last(fc == 5'd17), .fn(fn), .frame_zero(fc == 5'd0 && fn == 10'd0), .fvalid(1'b1), .rx_ok(rx_ok),
        .lane_mask(lane_mask), .slot(SLOT),
        .spy_frames(spy_frames), .playback_mode(playback_mode),
        .spy_start(spy_start), .playback_start(playback_start), .cmd_arg(cmd_arg),
        .spy_status(spy_status),
        .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack), .mem_rdata(mem_rdata), .mem_err(mem_err),
        .pl_nib(pl_nib), .pl_fc(pl_fc), .pl_fn(pl_fn), .pl_valid(pl_valid), .pl_ok(pl_ok),
        .ev_flag_valid(ev_flag_valid), .ev_flag_fn(ev_flag_fn), .ev_data_err(ev_data_err),
        .ev_timing_err(ev_timing_err), .lane_errors(lane_errors));

    // output checker
    // Outside a playback window every nibble must be the plain frame of the
    // epoch in which it was sent; inside it, the captured frame.
    reg          watch = 1'b0;
    integer      epoch_sent = 0;
    integer      play_first = -1;
    integer      play_count = 0;
    integer      capture_first = 0;
    integer      capture_epoch = 0;
    integer      nibble_errors = 0, ok_errors = 0, flag_errors = 0;
    integer      nibbles_checked = 0, played_frames = 0;
    integer      source_event, source_epoch, offset;
    reg          playing_frame;
    reg  [71:0]  expect_frame;
    reg  [3:0]   expect_nibble;
    reg  [31:0]  expect_ok;
    reg  [31:0]  live_ok_sent;

    integer epoch_frame = 0;

    // The mask reaches pl_nib two cycles after it is written
    reg [31:0] mask_seen = 32'd0;
    reg [31:0] mask_applied = 32'd0;

    always @(posedge clk) begin
        if (fc == 5'd17)
            epoch_frame <= epoch;
        epoch_sent <= epoch_frame;
        mask_seen <= lane_mask;
        mask_applied <= mask_seen;
    end

    always @(negedge clk) begin
        if (watch) begin
            offset        = (pl_fn - play_first + 594) % 594;
            playing_frame = play_first >= 0 && offset < play_count;
            source_event  = playing_frame ? capture_first + offset : pl_fn;
            source_epoch  = playing_frame ? capture_epoch : epoch_sent;
            for (lane = 0; lane < 32; lane = lane + 1) begin
                expect_frame  = plain_frame(source_event, lane, source_epoch);
                expect_nibble = ((playing_frame && pl_fc >= 16) || mask_applied[lane]) ? 4'd0
                                                                                       : expect_frame[4*pl_fc +: 4];
                expect_ok[lane] = lane_ok(source_event, lane, source_epoch);
                if (pl_nib[4*lane +: 4] !== expect_nibble)
                    nibble_errors = nibble_errors + 1;
            end
            nibbles_checked = nibbles_checked + 32;
            if (pl_fc == 5'd17) begin
                if (pl_ok !== expect_ok) ok_errors = ok_errors + 1;
                if (!ev_flag_valid || ev_flag_fn != pl_fn || ev_timing_err ||
                    ev_data_err != |(~expect_ok & ~lane_mask))
                    flag_errors = flag_errors + 1;
                if (playing_frame) played_frames = played_frames + 1;
            end else if (ev_flag_valid) begin
                flag_errors = flag_errors + 1;
            end
        end
    end

    // host access
    reg [15:0] read_data;
    reg        read_error;

    task host_access(input write, input [15:0] address, input [15:0] data);
        begin
            @(negedge clk);
            mem_req   = 1'b1;
            mem_we    = write;
            mem_addr  = address;
            mem_wdata = data;
            @(negedge clk);
            mem_req = 1'b0;
            while (!mem_ack) @(negedge clk);
            read_data  = mem_rdata;
            read_error = mem_err;
        end
    endtask

    task command(input play, input [11:0] crossing);
        begin
            @(negedge clk);
            cmd_arg        = crossing;
            spy_start      = !play;
            playback_start = play;
            @(negedge clk);
            spy_start      = 1'b0;
            playback_start = 1'b0;
        end
    endtask

    task wait_event(input integer event_number);
        begin
            @(negedge clk);
            while (!(fn == event_number && fc == 5'd0)) begin
                @(negedge clk);
            end
        end
    endtask

    // readback of captured frames against the plain frames of their events
    integer readback_errors, group, frame, nibble, quad;
    reg [15:0] expect_word;
    reg [71:0] quad_frame;

    task read_capture(input integer first_event, input integer frames, input integer epoch_used);
        begin
            readback_errors = 0;
            for (group = 0; group < 8; group = group + 1)
                for (frame = 0; frame < frames; frame = frame + 1)
                    for (nibble = 0; nibble < 16; nibble = nibble + 1) begin
                        for (quad = 0; quad < 4; quad = quad + 1) begin
                            quad_frame = plain_frame(first_event + frame, 4 * group + quad, epoch_used);
                            expect_word[4*quad +: 4] = quad_frame[4*nibble +: 4];
                        end
                        host_access(1'b0, 2048 * group + 2 * (16 * frame + nibble), 16'd0);
                        if (read_data !== expect_word || read_error) readback_errors = readback_errors + 1;
                        host_access(1'b0, 2048 * group + 2 * (16 * frame + nibble) + 1, 16'd0);
                        expect_word = (nibble < 4) ?
                            {15'd0, lane_ok(first_event + frame, 4 * group + nibble, epoch_used)} : 16'd0;
                        if (read_data !== expect_word || read_error) readback_errors = readback_errors + 1;
                    end
        end
    endtask

    initial begin
        repeat (5) @(negedge clk);
        rst = 1'b0;
        // de-whitening against the reference sequence
        wait_event(0);
        repeat (2) @(negedge clk);
        watch = 1'b1;
        wait_event(100);
        check(nibbles_checked > 50000 && nibble_errors == 0, "de-whitened payload and marker");
        check(ok_errors == 0 && flag_errors == 0, "lane status and event flags");
        check(lane_errors != 16'd0, "data errors counted");
        repeat (3) @(negedge clk);
        lane_mask = (32'd1 << 5) | (32'd1 << 20);
        wait_event(110);
        check(flag_errors == 0, "masked lanes give no data error");
        check(nibble_errors == 0, "masked lanes give a zero payload");
        repeat (3) @(negedge clk);
        lane_mask = 32'd0;

        // capture of 8 frames from the first event at or after crossing 247
        command(1'b0, 12'd247);
        @(negedge clk);
        check(spy_status == 3'b000, "capture armed, not running");
        wait_event(41);
        repeat (3) @(negedge clk);
        check(spy_status[0], "capture running");
        wait_event(52);
        check(spy_status == 3'b100, "capture done");
        capture_first = 41;
        capture_epoch = 0;
        read_capture(41, 8, 0);
        check(readback_errors == 0, "captured frames read back");

        // playback is refused unless playback mode is set
        command(1'b1, 12'd1205);
        repeat (4) @(negedge clk);
        check(spy_status == 3'b100, "playback command ignored without playback mode");

        // playback at another crossing with every lane lost
        playback_mode = 1'b1;
        wait_event(180);
        epoch = 2;
        play_first = 201;
        play_count = 8;
        command(1'b1, 12'd1205);
        wait_event(215);
        check(played_frames == 8 && nibble_errors == 0, "playback gives the captured payload");
        check(ok_errors == 0 && flag_errors == 0, "playback replaces the lane status");
        play_first = -1;
        play_count = 0;
        epoch = 0;

        // playback start for every crossing phase
        begin : phase_sweep
            integer phase, first;
            for (phase = 0; phase < 6; phase = phase + 1) begin
                wait_event(250);
                first = (300 * 6 + phase - SLOT + 5) / 6;
                play_first = first;
                play_count = 8;
                played_frames = 0;
                command(1'b1, 300 * 6 + phase);
                wait_event(first + 10);
                check(played_frames == 8 && nibble_errors == 0 && ok_errors == 0,
                      "playback from the first event at or after the crossing");
                play_first = -1;
            end
        end

        // capture start wraps to event 0 of the next orbit
        spy_frames = 7'd0;
        wait_event(500);
        command(1'b0, 12'd3563);
        wait_event(2);
        check(spy_status == 3'b100, "capture after the last event of the orbit");
        host_access(1'b0, 16'd0, 16'd0);
        quad_frame = plain_frame(0, 0, 0);
        check(read_data[0] == 1'b1 && read_data[3:0] == quad_frame[3:0], "event 0 with marker captured");

        // playback aimed at the frame after a capture does not start there
        spy_frames = 7'd1;
        wait_event(280);
        command(1'b0, 12'd300 * 6 + SLOT);
        wait_event(301);
        command(1'b1, 12'd302 * 6 + SLOT);
        wait_event(302);
        repeat (4) @(negedge clk);
        check(spy_status == 3'b000, "no playback right after a capture");
        wait_event(305);
        check(nibble_errors == 0, "live payload kept after the refused start");
        command(1'b0, 12'd3563);
        spy_frames = 7'd0;

        // host writes, both halves
        host_access(1'b1, 2048 * 3 + 2 * 77, 16'hBEEF);
        host_access(1'b1, 2048 * 3 + 2 * 77 + 1, 16'h0001);
        host_access(1'b0, 2048 * 3 + 2 * 77, 16'd0);
        check(read_data == 16'hBEEF && !read_error, "host write, data half");
        host_access(1'b0, 2048 * 3 + 2 * 77 + 1, 16'd0);
        check(read_data == 16'h0001 && !read_error, "host write, status half");
        host_access(1'b1, 2048 * 3 + 2 * 77 + 1, 16'h0000);
        host_access(1'b0, 2048 * 3 + 2 * 77, 16'd0);
        check(read_data == 16'hBEEF, "status write keeps the data half");
        host_access(1'b0, 16'd16384, 16'd0);
        check(read_error, "address beyond the memory refused");

        // reset in mid-traffic
        watch = 1'b0;
        @(negedge clk); rst = 1'b1;
        @(negedge clk); rst = 1'b0;
        check(spy_status == 3'b000 && lane_errors == 16'd0, "core reset clears status");
        nibble_errors = 0;
        wait_event(0);
        repeat (2) @(negedge clk);
        watch = 1'b1;
        wait_event(20);
        check(nibble_errors == 0, "de-whitening after reset");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0 || passed == 0)
            $fatal(1, "tb_payload_path failed");
        $finish;
    end

    initial begin
        #200000000;
        $fatal(1, "tb_payload_path timed out");
    end

endmodule
