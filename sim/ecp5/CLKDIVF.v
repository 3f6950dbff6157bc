`timescale 1ns / 1ps

// Behavioral CLKDIVF for DIV "2.0". CDIVX is low while RST is high. After RST
// falls, CDIVX rises on the first rising edge of CLKI (START_EDGE 0) or on the
// second (START_EDGE 1), which is the uncertainty that the real divider shows
// when RST is released with CLKI running. The plusarg +CLKDIVF_START_EDGE=n
// overrides the parameter in every instance. A rising edge on ALIGNWD holds
// CDIVX for one extra CLKI cycle.
module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0",
    parameter START_EDGE = 0
) (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

    integer start_edge;
    integer hold;
    reg     out;
    reg     align_seen;

    initial begin
        if (DIV != "2.0") begin
            $display("CLKDIVF %m: only DIV \"2.0\" is modelled");
            $finish;
        end
        start_edge = START_EDGE;
        if ($value$plusargs("CLKDIVF_START_EDGE=%d", start_edge))
            $display("CLKDIVF %m: starts on rising edge %0d", start_edge);
        hold = start_edge;
        out = 1'b0;
        align_seen = 1'b0;
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            out <= 1'b0;
            hold <= start_edge;
            align_seen <= ALIGNWD;
        end else begin
            align_seen <= ALIGNWD;
            if (hold > 0)
                hold <= hold - 1 + (ALIGNWD && !align_seen ? 1 : 0);
            else if (ALIGNWD && !align_seen)
                hold <= 0;
            else
                out <= !out;
        end
    end

    assign CDIVX = out;

endmodule
