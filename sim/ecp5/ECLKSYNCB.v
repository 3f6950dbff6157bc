`timescale 1ns / 1ps

// Behavioral ECLKSYNCB. STOP is synchronized on falling edges of ECLKI, so
// the output stops and restarts low and never gives a short pulse.
module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    reg stop_meta;
    reg stop_sync;

    initial begin
        stop_meta = 1'b1;
        stop_sync = 1'b1;
    end

    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stop_sync <= stop_meta;
    end

    assign ECLKO = ECLKI & !stop_sync;

endmodule
