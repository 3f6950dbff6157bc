// Ring slot of an event number, two cycles after it is presented.

module accept_locate (
    input  wire        clk,
    input  wire [9:0]  event_fn,
    input  wire [9:0]  newest_fn,
    input  wire [9:0]  newest_wrap,
    input  wire [4:0]  newest_slot,
    input  wire [9:0]  reach,
    output reg  [4:0]  slot,
    output reg         in_reach
);

    reg [10:0] back;
    reg [9:0]  back_wrap;
    reg [4:0]  slot_snapshot;

    // Age is (newest_fn - event_fn) modulo 594, and newest_wrap is newest_fn + 594, so the
    // two differences are formed side by side and one is picked afterwards.
    wire [9:0] age = back[10] ? back_wrap : back[9:0];

    always @(posedge clk) begin
        back          <= {1'b0, newest_fn} - {1'b0, event_fn};
        back_wrap     <= newest_wrap[9:0] - event_fn;
        slot_snapshot <= newest_slot;

        slot     <= slot_snapshot - age[4:0];
        in_reach <= age <= reach;
    end

endmodule
