// Two-flop synchronizer for one level signal
module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* ASYNC_REG = "TRUE" *) reg meta;
    (* ASYNC_REG = "TRUE" *) reg sync;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            meta <= RESET_VALUE;
            sync <= RESET_VALUE;
        end else begin
            meta <= d;
            sync <= meta;
        end
    end

    assign q = sync;

endmodule
