`timescale 1ns / 1ps

// Behavioral IDDRX2F. D is sampled on both edges of ECLK. At the rising edge
// of ECLK that starts an SCLK period (SCLK still low, as CLKDIVF raises it
// just after), the four bits of the previous period are taken, and they reach
// Q0 to Q3 at the next falling edge of ECLK, Q0 being the earliest. Taking
// the word in the ECLK process keeps the result independent of how a
// simulator orders the two clocks. Each rising edge of ALIGNWD, sampled with
// the word, moves the word boundary one bit earlier. RST clears Q.
module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);

    reg [6:0] history;
    reg [3:0] taken;
    reg [3:0] word;
    reg [1:0] slip;
    reg       align_seen;

    initial begin
        history = 7'd0;
        taken = 4'd0;
        word = 4'd0;
        slip = 2'd0;
        align_seen = 1'b0;
    end

    always @(posedge ECLK or negedge ECLK or posedge RST) begin
        if (RST) begin
            taken <= 4'd0;
            word <= 4'd0;
            slip <= 2'd0;
            align_seen <= 1'b0;
        end else if (ECLK) begin
            if (!SCLK) begin
                taken <= history[6 - slip -: 4];
                align_seen <= ALIGNWD;
                if (ALIGNWD && !align_seen)
                    slip <= slip + 2'd1;
            end
            history <= {D, history[6:1]};
        end else begin
            word <= taken;
            history <= {D, history[6:1]};
        end
    end

    assign {Q3, Q2, Q1, Q0} = word;

endmodule
