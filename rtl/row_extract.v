`timescale 1ns / 1ps

// Row bits of one side, cut out of the span of its last three nibbles
//
// A row starts at bit 48 + 4 step of the span, and every column of the side
// has its own copy of the row flag and step (select, 5 bits a column). The
// shift is two 4:1 muxes per bit, by 0, 16, 32 or 48 bits and then by 0, 4, 8
// or 12 bits, and synthesis gets each as two LUT4 and a PFUMX in one slice,
// with the row flag folded into the second pair of LUT4. The behavioural form
// below is the one simulated; tb/unit/tb_row_extract.v compares the two.
module row_extract (
    input  wire [191:0] span,
    input  wire [14:0]  select,
    output wire [83:0]  row
);

    wire [95:0] by16;

    genvar j, b;
    generate
        for (j = 0; j < 96; j = j + 1) begin : g_by16
            wire [4:0] copy = select[5 * (j / 32) +: 5];
`ifdef SYNTHESIS
            wire low, high;

            LUT4 #(.INIT(16'hCACA)) u_low (
                .A(span[48 + j]), .B(span[64 + j]), .C(copy[2]), .D(1'b0), .Z(low));
            LUT4 #(.INIT(16'hCACA)) u_high (
                .A(span[80 + j]), .B(span[96 + j]), .C(copy[2]), .D(1'b0), .Z(high));
            PFUMX u_mux (.ALUT(high), .BLUT(low), .C0(copy[3]), .Z(by16[j]));
`else
            assign by16[j] = span[48 + 16 * copy[3:2] + j];
`endif
        end

        for (b = 0; b < 84; b = b + 1) begin : g_row
            wire [4:0] copy = select[5 * (b / 28) +: 5];
`ifdef SYNTHESIS
            wire low, high;

            LUT4 #(.INIT(16'hCA00)) u_low (
                .A(by16[b]), .B(by16[b + 4]), .C(copy[0]), .D(copy[4]), .Z(low));
            LUT4 #(.INIT(16'hCA00)) u_high (
                .A(by16[b + 8]), .B(by16[b + 12]), .C(copy[0]), .D(copy[4]), .Z(high));
            PFUMX u_mux (.ALUT(high), .BLUT(low), .C0(copy[1]), .Z(row[b]));
`else
            assign row[b] = copy[4] & by16[4 * copy[1:0] + b];
`endif
        end
    endgenerate

endmodule
