// Signed sum of two operands on one carry chain
//
// Kept as its own module, because Yosys merges a sum of four operands into
// one and builds its first two levels as full adders in LUT4, which takes 20
// more logic cells per sum of four leaves.
(* keep_hierarchy *)
module leaf_add #(
    parameter WIDTH = 12
) (
    input  wire signed [WIDTH-1:0] a,
    input  wire signed [WIDTH-1:0] b,
    output wire signed [WIDTH:0]   sum
);

    assign sum = a + b;

endmodule
