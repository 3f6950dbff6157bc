// Unit testbench of tower_decode against tb/unit/gen_decode.py
`timescale 1ns / 1ps

module tb_tower_decode;

    localparam LATENCY = 2;
    localparam MAXEVENTS = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg  [127:0] pl_nib = 128'd0;
    reg  [4:0]   pl_fc = 5'd0;
    reg  [9:0]   pl_fn = 10'd0;
    reg          pl_valid = 1'b0;
    reg  [1:0]   deep_start = 2'd1;
    reg  [7:0]   ratio_cut = 8'd0;
    reg  [31:0]  tclass = 32'd0;
    reg  [95:0]  weights = 96'd0;
    reg          run = 1'b0;
    reg          mem_req = 1'b0, mem_we = 1'b0;
    reg  [15:0]  mem_addr = 16'd0, mem_wdata = 16'd0;
    wire         mem_ack, mem_err;
    wire [15:0]  mem_rdata;
    wire         row_valid;
    wire [3:0]   row_index;
    wire [9:0]   row_fn;
    wire [239:0] row_energy;
    wire [5:0]   row_delayed, row_pass;
    wire [71:0]  row_total;
    wire [359:0] row_moment;
    wire [47:0]  row_ratio;

    tower_decode dut (
        .clk(clk), .rst(rst),
        .pl_nib(pl_nib), .pl_fc(pl_fc), .pl_fn(pl_fn), .pl_valid(pl_valid),
        .deep_start(deep_start), .ratio_cut(ratio_cut), .tclass(tclass), .weights(weights), .run(run),
        .mem_req(mem_req), .mem_we(mem_we), .mem_addr(mem_addr), .mem_wdata(mem_wdata),
        .mem_ack(mem_ack), .mem_rdata(mem_rdata), .mem_err(mem_err),
        .row_valid(row_valid), .row_index(row_index), .row_fn(row_fn), .row_energy(row_energy),
        .row_delayed(row_delayed), .row_total(row_total), .row_moment(row_moment),
        .row_ratio(row_ratio), .row_pass(row_pass)
    );

    // Vectors
    reg [11:0]  table_mem [0:18431];
    reg [139:0] config_mem [0:15];
    reg [127:0] nibble_mem [0:18*MAXEVENTS-1];
    reg [747:0] expect_mem [0:12*MAXEVENTS-1];
    reg [31:0]  sizes [0:3];

    integer phases, events, gap, expected, period;
    integer passed = 0, failed = 0;

    function integer nibble_of_row;
        input integer row;
        begin
            nibble_of_row = (84 * row + 99) / 64;
        end
    endfunction

    // Host access
    reg        answer_err;
    reg [15:0] answer_data;
    integer    wait_cycles;

    task host_access;
        input        write;
        input [15:0] address;
        input [15:0] data;
        begin
            @(negedge clk);
            mem_req   = 1'b1;
            mem_we    = write;
            mem_addr  = address;
            mem_wdata = data;
            @(negedge clk);
            mem_req = 1'b0;
            wait_cycles = 0;
            while (!mem_ack && wait_cycles < 40) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!mem_ack) begin
                failed = failed + 1;
                $display("no answer to access at 0x%h", address);
            end
            answer_err  = mem_err;
            answer_data = mem_rdata;
        end
    endtask

    task check;
        input       condition;
        input [8*48-1:0] what;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("check failed: %0s", what);
            end
        end
    endtask

    // Stream
    integer cycle = 0;
    integer stream_start = -1;
    integer phase, offset, event_number;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk) begin
        pl_valid = 1'b0;
        pl_fc    = 5'd31;
        pl_nib   = {$random, $random, $random, $random};
        if (stream_start >= 0)
            for (phase = 0; phase < phases; phase = phase + 1) begin
                if (cycle == stream_start + phase * period - gap / 2)
                    {weights, deep_start, ratio_cut, tclass} = config_mem[phase][137:0];
                offset = cycle - stream_start - phase * period;
                if (offset >= 0 && offset < 18 * events) begin
                    event_number = offset / 18;
                    pl_valid = 1'b1;
                    pl_fc    = offset % 18;
                    pl_fn    = (590 + phase * events + event_number) % 594;
                    pl_nib   = nibble_mem[(phase * events + event_number) * 18 + offset % 18];
                end
            end
    end

    // Row checks
    // Energies and timing flags come with row_valid, totals a cycle later,
    // moments three cycles later and the ratio fields four.
    integer pointer = 0, due, row_number, frame, late;
    integer late_pointer [1:4];
    reg     late_due [1:4];
    reg [747:0] line;

    initial
        for (late = 1; late <= 4; late = late + 1)
            late_due[late] = 1'b0;

    task check_late;
        input integer group;
        input integer index;
        begin
            line = expect_mem[index];
            if ((group == 1 && row_total == line[485:414]) ||
                (group == 3 && row_moment == line[413:54]) ||
                (group == 4 && {row_ratio, row_pass} == line[53:0]))
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("cycle %0d: row %0d field group %0d wrong: total %h moment %h ratio %h pass %h",
                             cycle, index, group, row_total, row_moment, row_ratio, row_pass);
            end
        end
    endtask

    always @(negedge clk) begin
        #1;
        for (late = 1; late <= 4; late = late + 1)
            if (late_due[late] && late != 2)
                check_late(late, late_pointer[late]);
        for (late = 4; late > 1; late = late - 1) begin
            late_due[late]     = late_due[late - 1];
            late_pointer[late] = late_pointer[late - 1];
        end
        late_due[1] = 1'b0;

        if (row_valid) begin
            if (pointer >= expected) begin
                failed = failed + 1;
                $display("cycle %0d: unexpected row %0d", cycle, row_index);
            end else begin
                frame = pointer / 12;
                row_number = pointer % 12;
                due = stream_start + (frame / events) * period + 18 * (frame % events) +
                      nibble_of_row(row_number) + LATENCY;
                line = expect_mem[pointer];
                if (cycle == due && {row_fn, row_index, row_energy, row_delayed} == line[745:486])
                    passed = passed + 1;
                else begin
                    failed = failed + 1;
                    if (failed <= 10)
                        $display("cycle %0d (due %0d): got fn %0d row %0d energies %h delayed %b, expected %h",
                                 cycle, due, row_fn, row_index, row_energy, row_delayed, line[745:486]);
                end
                late_due[1]     = 1'b1;
                late_pointer[1] = pointer;
            end
            pointer = pointer + 1;
        end
    end

    integer word, acks_in_reset;

    initial begin
        sizes[3] = 32'd0;
        $readmemh("decode_sizes.hex", sizes);
        $readmemh("decode_tables.hex", table_mem);
        $readmemh("decode_config.hex", config_mem);
        $readmemh("decode_nibbles.hex", nibble_mem);
        $readmemh("decode_expect.hex", expect_mem);
        phases   = sizes[0];
        events   = sizes[1];
        gap      = sizes[2];
        expected = sizes[3];
        period   = 18 * events + gap;
        if (expected == 0 || phases > 16 || phases * events > MAXEVENTS) begin
            $display("vector files missing or too large");
            $display("0 passed, 1 failed");
            $finish;
        end

        repeat (5) @(negedge clk);
        rst = 1'b0;

        // Table load and read back
        for (word = 0; word < 18432; word = word + 1) begin
            host_access(1'b1, word, {4'd0, table_mem[word]});
            if (answer_err) begin
                failed = failed + 1;
                $display("write to table word %0d refused", word);
            end
        end
        for (word = 0; word < 18432; word = word + 37) begin
            host_access(1'b0, word, 16'd0);
            check(!answer_err && answer_data == {4'd0, table_mem[word]}, "table read back");
        end

        // Refused accesses
        host_access(1'b1, 16'd18432, 16'd5);
        check(answer_err, "write beyond the last table");
        host_access(1'b0, 16'hFFFF, 16'd0);
        check(answer_err, "read beyond the last table");
        run = 1'b1;
        host_access(1'b1, 16'd100, 16'h3FF);
        check(answer_err, "write while running");
        host_access(1'b0, 16'd100, 16'd0);
        check(!answer_err && answer_data == {4'd0, table_mem[100]}, "read while running");

        // Rows
        @(negedge clk);
        stream_start = cycle + gap;
        wait (cycle == stream_start + phases * period + 20);
        if (pointer != expected) begin
            failed = failed + 1;
            $display("rows seen %0d, expected %0d", pointer, expected);
        end

        // A request during reset gets no answer, one in the first cycle after
        // reset is served, and the tables keep their contents.
        @(negedge clk);
        rst       = 1'b1;
        mem_req   = 1'b1;
        mem_we    = 1'b1;
        mem_addr  = 16'd37;
        mem_wdata = 16'd0;
        acks_in_reset = 0;
        repeat (4) begin
            @(negedge clk);
            mem_req = 1'b0;
            acks_in_reset = acks_in_reset + mem_ack;
        end
        rst      = 1'b0;
        mem_req  = 1'b1;
        mem_we   = 1'b0;
        @(negedge clk);
        mem_req = 1'b0;
        wait_cycles = 0;
        while (!mem_ack && wait_cycles < 40) begin
            @(negedge clk);
            wait_cycles = wait_cycles + 1;
        end
        check(acks_in_reset == 0, "no answer during reset");
        check(mem_ack && !mem_err && mem_rdata == {4'd0, table_mem[37]}, "read in the first cycle after reset");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
