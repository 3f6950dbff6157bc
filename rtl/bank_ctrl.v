`timescale 1ns / 1ps

// Ensemble bank selection, swap arming and shadow write blocking.
//
// An arm lets exactly one swap command through. The swap is taken at the
// first f_first strictly after the command, and that event's windows are the
// first of the new bank. Shadow writes stay blocked while armed and then until
// DRAIN cycles after the last entry of the old bank, so every old window has
// read its leaf before the host may overwrite that bank.

module bank_ctrl #(
    // scorer latency, which covers the last leaf read of a window
    parameter DRAIN = 13
) (
    input  wire clk,
    input  wire rst,
    input  wire arm,
    input  wire swap_cmd,
    input  wire f_first,
    input  wire f_last,
    output wire bank,
    output reg  armed,
    output wire shadow_blocked,
    output reg  active,
    output reg  swap_ignored
);

    localparam CW = $clog2(DRAIN + 1);

    reg          pending;
    reg [CW-1:0] tail;
    reg [CW-1:0] drain;

    wire take = f_first & pending;

    // windows of the event taking the swap already use the new bank
    assign bank = active ^ take;
    assign shadow_blocked = armed | (drain != 0);

    always @(posedge clk) begin
        if (rst) begin
            active       <= 1'b0;
            armed        <= 1'b0;
            pending      <= 1'b0;
            tail   <= 0;
            drain        <= 0;
            swap_ignored <= 1'b0;
        end else begin
            swap_ignored <= swap_cmd & ~(armed & ~pending);

            if (take) begin
                active  <= ~active;
                armed   <= arm;
                pending <= 1'b0;
            end else begin
                armed   <= armed | arm;
                pending <= pending | (swap_cmd & armed);
            end

            // cycles left until the last entry so far has read its leaf
            if (f_last)
                tail <= DRAIN - 1;
            else if (tail != 0)
                tail <= tail - 1;

            if (take)
                drain <= (tail != 0) ? tail - 1 : 0;
            else if (drain != 0)
                drain <= drain - 1;
        end
    end

endmodule
