`timescale 1ns / 1ps

// Behavioral USRMCLK. The configuration clock pin is not a port of the
// design, so a testbench reads it here as mclk.
module USRMCLK (
    input USRMCLKI,
    input USRMCLKTS
);

    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
