`timescale 1ns / 1ps

// Behavioral ODDRX1F. D0 and D1 are registered on the rising edge of SCLK,
// D0 is driven while SCLK is high and D1 while it is low.
module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    reg first;
    reg second;

    initial begin
        first = 1'b0;
        second = 1'b0;
    end

    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first <= 1'b0;
            second <= 1'b0;
        end else begin
            first <= D0;
            second <= D1;
        end
    end

    assign Q = SCLK ? first : second;

endmodule
