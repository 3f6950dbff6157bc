// Flagged towers in each of the four windows of a tower row, over that row
// and the two before it. The count follows the flags by one cycle, and the
// strobe marks the flags of a new row. The module is kept apart from the
// summer, where the mapper traded the two LUT levels from a flag to a count
// for area and took up to five.
(* keep_hierarchy *)
module window_count (
    input  wire        clk,
    input  wire        strobe,
    input  wire [5:0]  flags,
    output reg  [15:0] count
);

    integer j, k;

    function majority;
        input [2:0] x;
        begin
            majority = (x[0] & x[1]) | (x[0] & x[2]) | (x[1] & x[2]);
        end
    endfunction

    // A stored count plus three flags, given the flags' parity, their
    // majority and the carry out of bit 0
    function [3:0] count_sum;
        input [2:0] stored;
        input       odd, high, carry;
        reg         carry_1;
        begin
            carry_1   = majority({stored[1], high, carry});
            count_sum = {stored[2] & carry_1, stored[2] ^ carry_1, stored[1] ^ high ^ carry, stored[0] ^ odd};
        end
    endfunction

    reg [5:0] prev_flags;
    reg [2:0] pair_count [0:3];

    reg [3:0] odd, high, prev_odd, prev_high;
    reg [3:0] pair_next [0:3];

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            odd[j]       = ^flags[j +: 3];
            high[j]      = majority(flags[j +: 3]);
            prev_odd[j]  = ^prev_flags[j +: 3];
            prev_high[j] = majority(prev_flags[j +: 3]);
            pair_next[j] = count_sum({1'b0, prev_high[j], prev_odd[j]}, odd[j], high[j], prev_odd[j] & odd[j]);
        end
    end

    always @(posedge clk) begin
        if (strobe) begin
            prev_flags <= flags;
            for (k = 0; k < 4; k = k + 1)
                pair_count[k] <= pair_next[k][2:0];
        end
        for (k = 0; k < 4; k = k + 1)
            count[4 * k +: 4] <= count_sum(pair_count[k], odd[k], high[k], pair_count[k][0] & odd[k]);
    end

endmodule
