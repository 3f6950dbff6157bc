// Unit testbench of window_summer against tb/unit/gen_summer.py
`timescale 1ns / 1ps

module tb_window_summer;

    localparam NFEAT = 10;
    localparam MAXROWS = 4096;
    localparam MAXEXPECT = 8192;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #4 clk = ~clk;

    reg              row_valid = 1'b0;
    reg  [3:0]       row_index = 4'd0;
    reg  [9:0]       row_fn = 10'd0;
    reg  [239:0]     row_energy = 240'd0;
    reg  [5:0]       row_delayed = 6'd0, row_pass = 6'd0;
    reg  [71:0]      row_total = 72'd0;
    reg  [359:0]     row_moment = 360'd0;
    reg  [47:0]      row_ratio = 48'd0;
    reg  [95:0]      weights = 96'd0;
    reg  [63:0]      shifts = 64'd0;
    reg  [15:0]      cand_cut = 16'd0;

    wire [5:0]          f_valid, f_cand;
    wire [6*8*NFEAT-1:0] f_vec;
    wire [35:0]         f_win;
    wire [59:0]         f_fn;
    wire                f_first, f_last;

    window_summer #(.NFEAT(NFEAT)) dut (
        .clk(clk), .rst(rst),
        .row_valid(row_valid), .row_index(row_index), .row_fn(row_fn), .row_energy(row_energy),
        .row_delayed(row_delayed), .row_total(row_total), .row_moment(row_moment),
        .row_ratio(row_ratio), .row_pass(row_pass), .shifts(shifts), .cand_cut(cand_cut),
        .f_valid(f_valid), .f_vec(f_vec), .f_win(f_win), .f_cand(f_cand), .f_fn(f_fn),
        .f_first(f_first), .f_last(f_last)
    );

    // Vectors
    reg [175:0] config_mem [0:15];
    reg [747:0] row_mem [0:MAXROWS-1];
    reg [123:0] expect_mem [0:MAXEXPECT-1];
    reg [31:0]  sizes [0:5];

    integer phases, events, gap, start, expected, pipeline, period;

    function integer row_of_nibble;
        input integer nibble;
        begin
            case (nibble)
                1: row_of_nibble = 0;    2: row_of_nibble = 1;    4: row_of_nibble = 2;
                5: row_of_nibble = 3;    6: row_of_nibble = 4;    8: row_of_nibble = 5;
                9: row_of_nibble = 6;    10: row_of_nibble = 7;   12: row_of_nibble = 8;
                13: row_of_nibble = 9;   14: row_of_nibble = 10;  15: row_of_nibble = 11;
                default: row_of_nibble = -1;
            endcase
        end
    endfunction

    // Stimulus
    // Each row drives its energies and timing flags with row_valid, its
    // totals a cycle later, its moments and cut flags three cycles later and
    // its ratios four. That is the decode's timing behind the card's register
    // from decode to summer, which the cut flags skip. The weights only shape
    // the moments.
    integer cycle = 0;
    integer phase, offset, event_number, row_number, group;
    reg [747:0] line_in;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(negedge clk) begin
        row_valid = 1'b0;
        if (cycle == 5)
            rst = 1'b0;
        for (phase = 0; phase < phases; phase = phase + 1) begin
            if (cycle == start + phase * period - gap / 2)
                {cand_cut, shifts, weights} = config_mem[phase];
            for (group = 0; group < 5; group = group + 1) begin
                offset = cycle - start - phase * period - group;
                if (offset >= 0 && offset < 18 * events) begin
                    event_number = offset / 18;
                    row_number = row_of_nibble(offset % 18);
                    if (row_number >= 0) begin
                        line_in = row_mem[(phase * events + event_number) * 12 + row_number];
                        case (group)
                            0: begin
                                row_valid = 1'b1;
                                {row_fn, row_index, row_energy, row_delayed} = line_in[745:486];
                            end
                            1: row_total = line_in[485:414];
                            3: {row_moment, row_pass} = {line_in[413:54], line_in[5:0]};
                            4: row_ratio = line_in[53:6];
                            default: ;
                        endcase
                    end
                end
            end
        end
    end

    // Checks
    integer passed = 0, failed = 0;
    integer pointer = 0, entries_seen = 0, firsts = 0, lasts = 0;
    integer scorer, frame;
    reg [123:0] line;
    reg         first_due, last_due;

    always @(negedge clk) begin
        #1;
        while (pointer < expected && expect_mem[pointer][123:101] == cycle) begin
            line = expect_mem[pointer];
            scorer = line[100:97];
            if (f_valid[scorer] && f_win[6 * scorer +: 6] == line[96:91] &&
                f_cand[scorer] == line[90] && f_fn[10 * scorer +: 10] == line[89:80] &&
                f_vec[8 * NFEAT * scorer +: 80] == line[79:0]) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 10)
                    $display("cycle %0d scorer %0d: got valid %b window %0d cand %b fn %0d vector %h, expected window %0d cand %b fn %0d vector %h",
                             cycle, scorer, f_valid[scorer], f_win[6 * scorer +: 6], f_cand[scorer],
                             f_fn[10 * scorer +: 10], f_vec[8 * NFEAT * scorer +: 80],
                             line[96:91], line[90], line[89:80], line[79:0]);
            end
            pointer = pointer + 1;
        end
        for (scorer = 0; scorer < 6; scorer = scorer + 1)
            if (f_valid[scorer])
                entries_seen = entries_seen + 1;

        first_due = 1'b0;
        last_due  = 1'b0;
        for (frame = 0; frame < phases * events; frame = frame + 1) begin
            if (cycle == start + (frame / events) * period + 18 * (frame % events) + 6 + pipeline)
                first_due = 1'b1;
            if (cycle == start + (frame / events) * period + 18 * (frame % events) + 16 + pipeline)
                last_due = 1'b1;
        end
        if (f_first !== first_due || f_last !== last_due) begin
            failed = failed + 1;
            if (failed <= 10)
                $display("cycle %0d: f_first %b f_last %b, expected %b %b", cycle, f_first, f_last, first_due, last_due);
        end
        firsts = firsts + f_first;
        lasts  = lasts + f_last;
    end

    initial begin
        sizes[0] = 32'd0;
        sizes[4] = 32'd0;
        $readmemh("summer_sizes.hex", sizes);
        $readmemh("summer_config.hex", config_mem);
        $readmemh("summer_rows.hex", row_mem);
        $readmemh("summer_expect.hex", expect_mem);
        phases   = sizes[0];
        events   = sizes[1];
        gap      = sizes[2];
        start    = sizes[3];
        expected = sizes[4];
        pipeline = sizes[5];
        period   = 18 * events + gap;
        if (expected == 0 || expected > MAXEXPECT || phases > 16 || phases * events * 12 > MAXROWS) begin
            $display("vector files missing or too large");
            $display("0 passed, 1 failed");
            $finish;
        end

        wait (cycle == start + phases * period + 10);
        if (pointer != expected || entries_seen != expected) begin
            failed = failed + 1;
            $display("entries checked %0d, entries seen %0d, expected %0d", pointer, entries_seen, expected);
        end
        if (firsts != phases * events || lasts != phases * events) begin
            failed = failed + 1;
            $display("f_first %0d and f_last %0d pulses, expected %0d", firsts, lasts, phases * events);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "window summer unit test failed");
        $finish;
    end

endmodule
