// Reset synchronizer, asserted at once and released on the third clock edge
module sync_reset (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* ASYNC_REG = "TRUE" *) reg [2:0] chain;

    // Assertion must not wait for a clock edge, because the clock may be
    // stopped when the reset arrives.
    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            chain <= 3'b111;
        else
            chain <= {chain[1:0], 1'b0};
    end

    assign rst_out = chain[2];

endmodule
