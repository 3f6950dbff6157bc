// Summer lane: keeps its scorer's windows from the binned window rows in a few
// slots and hands one window per cycle to the scorer in its entry order. A
// window whose row completes in its own entry cycle goes straight from the
// window bus to the output registers.
(* keep_hierarchy *)
module summer_lane #(
    parameter LANE  = 0,
    parameter NFEAT = 10
) (
    input  wire               clk,
    input  wire               rst,

    input  wire [17:0]        frame_cycle,
    input  wire [9:0]         bus_rows,
    input  wire [9:0]         bus_fn,
    input  wire [4*80-1:0]    bus_vec,
    input  wire [3:0]         bus_cand,

    output reg                f_valid,
    output reg  [8*NFEAT-1:0] f_vec,
    output reg  [5:0]         f_win,
    output reg                f_cand,
    output reg  [9:0]         f_fn,
    output reg                f_first,
    output reg                f_last
);

    integer n2, n3, s3, s4;

    // Entry schedule of this lane's scorer
    localparam COUNT = (LANE == 3 || LANE == 5) ? 6 : 7;
    localparam SLOTS = (LANE >= 4) ? 4 : 2;

    function integer lane_window;
        input integer n;
        begin
            if (LANE < 3)
                lane_window = LANE + (n < 3 ? 4 + 4 * n : 12 + 4 * n);
            else if (LANE == 3)
                lane_window = (n < 2) ? 11 + 4 * n : 19 + 4 * n;
            else if (LANE == 4)
                case (n)
                    0: lane_window = 0;   1: lane_window = 1;   2: lane_window = 7;
                    3: lane_window = 16;  4: lane_window = 17;  5: lane_window = 20;
                    default: lane_window = 21;
                endcase
            else
                case (n)
                    0: lane_window = 2;   1: lane_window = 3;   2: lane_window = 18;
                    3: lane_window = 19;  4: lane_window = 22;
                    default: lane_window = 23;
                endcase
        end
    endfunction

    function integer lane_entry;
        input integer n;
        begin
            if (COUNT == 6)
                lane_entry = (n < 2) ? 7 + n : 11 + n;
            else
                lane_entry = (n < 3) ? 6 + n : 10 + n;
        end
    endfunction

    // Frame cycle at which the window's row completes
    function integer window_complete;
        input integer n;
        begin
            window_complete = (84 * (lane_window(n) / 4 + 2) + 99) / 64;
        end
    endfunction

    // Window that goes straight from the bus, if any
    function integer direct_window;
        input integer count;
        integer n;
        begin
            direct_window = 0;
            for (n = 0; n < count; n = n + 1)
                if (lane_entry(n) == window_complete(n))
                    direct_window = lane_window(n);
        end
    endfunction

    localparam DIRECT     = direct_window(COUNT) % 4;
    localparam DIRECT_ROW = direct_window(COUNT) / 4;

    // Bus column of each window, two bits per entry
    function [13:0] window_columns;
        input integer count;
        integer n;
        begin
            window_columns = 14'd0;
            for (n = 0; n < count; n = n + 1)
                window_columns[2 * n +: 2] = lane_window(n) % 4;
        end
    endfunction

    // The slot selects take their column from this parameter. With
    // --coverage-line, Verilator 5.046 computes the word offset of a wide
    // select whose index calls a function from the select evaluated before
    // it, which filled the slots with the vector of another column.
    localparam [13:0] COLUMNS = window_columns(COUNT);

    // Entry decode
    // Decoded a cycle ahead from the one-hot frame cycle, so the selects
    // below come straight from flops. At most one entry matches in a cycle,
    // so the matches are ORed, not taken in order.
    reg             direct_next;
    reg [SLOTS-1:0] slot_next;
    reg [2:0]       order_next;

    always @* begin
        direct_next = 1'b0;
        slot_next   = {SLOTS{1'b0}};
        order_next  = 3'd0;
        for (n2 = 0; n2 < COUNT; n2 = n2 + 1)
            if (frame_cycle[(lane_entry(n2) + 17) % 18]) begin
                direct_next = direct_next | (lane_entry(n2) == window_complete(n2));
                slot_next   = slot_next | (1 << (n2 % SLOTS));
                order_next  = order_next | n2[2:0];
            end
    end

    reg             take_direct;
    reg [SLOTS-1:0] take_slot;
    reg [2:0]       take_order;

    always @(posedge clk) begin
        take_direct <= direct_next;
        take_slot   <= slot_next;
        take_order  <= order_next;
    end

    // Window slots
    reg [79:0]      slot_vec [0:SLOTS-1];
    reg [9:0]       slot_fn [0:SLOTS-1];
    reg [SLOTS-1:0] slot_cand;
    reg [SLOTS-1:0] slot_full;

    always @(posedge clk) begin
        for (s3 = 0; s3 < SLOTS; s3 = s3 + 1)
            if (take_slot[s3])
                slot_full[s3] <= 1'b0;
        for (n3 = 0; n3 < COUNT; n3 = n3 + 1)
            if (bus_rows[lane_window(n3) / 4] && lane_entry(n3) != window_complete(n3)) begin
                slot_vec[n3 % SLOTS]  <= bus_vec[80 * COLUMNS[2 * n3 +: 2] +: 80];
                slot_cand[n3 % SLOTS] <= bus_cand[COLUMNS[2 * n3 +: 2]];
                slot_fn[n3 % SLOTS]   <= bus_fn;
                slot_full[n3 % SLOTS] <= 1'b1;
            end
        if (rst)
            slot_full <= {SLOTS{1'b0}};
    end

    // Hand-over
    reg [79:0] slot_vec_pick;
    reg [9:0]  slot_fn_pick;
    reg        slot_cand_pick, slot_full_pick;

    always @* begin
        slot_vec_pick  = 80'd0;
        slot_fn_pick   = 10'd0;
        slot_cand_pick = 1'b0;
        slot_full_pick = 1'b0;
        for (s4 = 0; s4 < SLOTS; s4 = s4 + 1)
            if (take_slot[s4]) begin
                slot_vec_pick  = slot_vec_pick | slot_vec[s4];
                slot_fn_pick   = slot_fn_pick | slot_fn[s4];
                slot_cand_pick = slot_cand_pick | slot_cand[s4];
                slot_full_pick = slot_full_pick | slot_full[s4];
            end
    end

    // take_slot is zero outside the entry cycles, and so is the pick
    wire        take_ok = take_direct ? bus_rows[DIRECT_ROW] : slot_full_pick;
    wire [79:0] vec_next = take_direct ? bus_vec[80 * DIRECT +: 80] : slot_vec_pick;

    always @(posedge clk) begin
        f_valid <= !rst && take_ok;
        f_vec   <= vec_next[8 * NFEAT - 1:0];
        f_cand  <= take_direct ? bus_cand[DIRECT] : slot_cand_pick;
        f_fn    <= take_direct ? bus_fn : slot_fn_pick;
        f_win   <= lane_window(take_order);
        f_first <= !rst && take_ok && take_order == 3'd0;
        f_last  <= !rst && take_ok && take_order == COUNT - 1;
    end

endmodule
