`timescale 1ns / 1ps

// Behavioral DELAYF with 128 taps of 25 ps and no fixed insertion delay.
// LOADN low loads DEL_VALUE. Each rising edge of MOVE steps the delay by one
// tap, longer when DIRECTION is 0 and shorter when it is 1. CFLAG is high
// when the next step in the current direction would pass an end of the range.
module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    localparam real TAP_NS = 0.025;

    integer taps;
    reg     z_r;

    initial begin
        taps = DEL_VALUE;
        z_r = 1'b0;
    end

    always @(posedge MOVE or negedge LOADN) begin
        if (!LOADN)
            taps <= DEL_VALUE;
        else if (!DIRECTION && taps < 127)
            taps <= taps + 1;
        else if (DIRECTION && taps > 0)
            taps <= taps - 1;
    end

    /* verilator lint_off ZERODLY */
    always @(A)
        z_r <= #(TAP_NS * taps) A;
    /* verilator lint_on ZERODLY */

    assign Z = z_r;
    assign CFLAG = DIRECTION ? taps == 0 : taps == 127;

endmodule
