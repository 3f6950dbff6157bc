`timescale 1ns / 1ps

// Primitive row extraction against the shift it stands for
module tb_row_extract;

    reg  [191:0] span;
    reg  [14:0]  select;
    wire [83:0]  row;
    reg  [83:0]  expected;
    reg  [95:0]  by16;
    reg  [4:0]   copy;
    integer      pattern, setting, c, j, b, failures, checks;

    row_extract dut (.span(span), .select(select), .row(row));

    task compare;
        begin
            #1;
            checks = checks + 1;
            if (row !== expected) begin
                failures = failures + 1;
                if (failures <= 5)
                    $display("ERROR: span %h select %h: %h, expected %h", span, select, row, expected);
            end
        end
    endtask

    // Every span pattern meets every step and row flag with the three copies
    // equal, which is how the decode drives them, and then 64 settings with
    // the copies apart, so that a copy wired to the wrong bits shows up.
    initial begin
        failures = 0;
        checks = 0;
        for (pattern = 0; pattern < 256; pattern = pattern + 1) begin
            span = {$random, $random, $random, $random, $random, $random};
            if (pattern < 192)
                span = span ^ ({191'd0, 1'b1} << pattern);

            for (setting = 0; setting < 32; setting = setting + 1) begin
                select = {3{setting[4:0]}};
                expected = setting[4] ? span[48 + 4 * setting[3:0] +: 84] : 84'd0;
                compare;
            end

            for (setting = 0; setting < 64; setting = setting + 1) begin
                select = $random;
                for (j = 0; j < 96; j = j + 1) begin
                    copy = select[5 * (j / 32) +: 5];
                    by16[j] = span[48 + 16 * copy[3:2] + j];
                end
                for (b = 0; b < 84; b = b + 1) begin
                    copy = select[5 * (b / 28) +: 5];
                    expected[b] = copy[4] & by16[4 * copy[1:0] + b];
                end
                compare;
            end
        end
        $display("row_extract: %0d passed, %0d failed", checks - failures, failures);
        $finish;
    end

endmodule
