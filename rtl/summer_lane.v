// Summer lane: takes its scorer's windows from the shared window rows as they
// complete, holds them in a few slots, and issues one window per cycle in the
// scorer's entry order. Each issued window gets its three moments from 12
// multipliers and all its features binned, and leaves at frame cycle
// entry + 7.
(* keep_hierarchy *)
module summer_lane #(
    parameter LANE  = 0,
    parameter NFEAT = 8
) (
    input  wire               clk,
    input  wire               rst,

    input  wire [4:0]         frame_cycle,
    input  wire               sums_valid,
    input  wire [3:0]         sums_row,
    input  wire [9:0]         sums_fn,
    input  wire [4*56-1:0]    sums,
    input  wire               extras_valid,
    input  wire [3:0]         extras_row,
    input  wire [4*44-1:0]    extras,

    input  wire [95:0]        weights,
    input  wire [8*16-1:0]    shift_picks,
    input  wire [8*23-1:0]    shift_overs,
    input  wire [15:0]        cand_cut,

    output reg                f_valid,
    output reg  [8*NFEAT-1:0] f_vec,
    output reg  [5:0]         f_win,
    output reg                f_cand,
    output reg  [9:0]         f_fn,
    output reg                f_first,
    output reg                f_last
);

    integer i1, f1, n2, n3, s3, s4, p7, m7;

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

    // Bin of x >>> shift, clamped to 0 to 255. The shift comes decoded as a
    // one-hot pick and a mask of the bits that overflow 255 after shifting.
    function [7:0] bin_value;
        input [23:0] x;
        input [15:0] pick;
        input [22:0] over;
        integer b, t;
        reg [7:0] bits;
        begin
            bits = 8'd0;
            for (b = 0; b < 8; b = b + 1)
                for (t = 0; t < 16; t = t + 1)
                    if (b + t < 23)
                        bits[b] = bits[b] | (pick[t] & x[b + t]);
            if (x[23])
                bin_value = 8'd0;
            else if (|(x[22:0] & over))
                bin_value = 8'd255;
            else
                bin_value = bits;
        end
    endfunction

    // Configuration copies
    reg signed [7:0] weight [0:11];
    reg [15:0] shift_pick [0:7];
    reg [22:0] shift_over [0:7];
    reg [15:0] cand_cut_q;

    always @(posedge clk) begin
        for (i1 = 0; i1 < 12; i1 = i1 + 1)
            weight[i1] <= weights[8 * i1 +: 8];
        for (f1 = 0; f1 < 8; f1 = f1 + 1) begin
            shift_pick[f1] <= shift_picks[16 * f1 +: 16];
            shift_over[f1] <= shift_overs[23 * f1 +: 23];
        end
        cand_cut_q <= cand_cut;
    end

    // Issue decode
    // The lane keeps its own copy of the frame cycle and decodes each issue
    // one cycle early, so the slot selects come straight from flops.
    reg [4:0] cycle;

    reg             issue, extras_issue;
    reg [SLOTS-1:0] issue_slot, extras_slot;
    reg [2:0]       issue_order;

    always @(posedge clk) begin
        cycle        <= (frame_cycle == 5'd17) ? 5'd0 : frame_cycle + 5'd1;
        issue        <= 1'b0;
        extras_issue <= 1'b0;
        issue_slot   <= {SLOTS{1'b0}};
        extras_slot  <= {SLOTS{1'b0}};
        issue_order  <= 3'd0;
        for (n2 = 0; n2 < COUNT; n2 = n2 + 1) begin
            if (cycle == (lane_entry(n2) + 1) % 18) begin
                issue       <= 1'b1;
                issue_slot  <= 1 << (n2 % SLOTS);
                issue_order <= n2;
            end
            if (cycle == (lane_entry(n2) + 2) % 18) begin
                extras_issue <= 1'b1;
                extras_slot  <= 1 << (n2 % SLOTS);
            end
        end
    end

    // Window slots
    reg [55:0]      slot_sums [0:SLOTS-1];
    reg [43:0]      slot_extras [0:SLOTS-1];
    reg [9:0]       slot_fn [0:SLOTS-1];
    reg [SLOTS-1:0] slot_full;

    always @(posedge clk) begin
        for (s3 = 0; s3 < SLOTS; s3 = s3 + 1)
            if (issue && issue_slot[s3])
                slot_full[s3] <= 1'b0;
        for (n3 = 0; n3 < COUNT; n3 = n3 + 1) begin
            if (sums_valid && sums_row == lane_window(n3) / 4) begin
                slot_sums[n3 % SLOTS] <= sums[56 * (lane_window(n3) % 4) +: 56];
                slot_fn[n3 % SLOTS]   <= sums_fn;
                slot_full[n3 % SLOTS] <= 1'b1;
            end
            if (extras_valid && extras_row == lane_window(n3) / 4)
                slot_extras[n3 % SLOTS] <= extras[44 * (lane_window(n3) % 4) +: 44];
        end
        if (rst)
            slot_full <= {SLOTS{1'b0}};
    end

    // Slot read
    reg [55:0] issue_sums;
    reg [43:0] issue_extras;
    reg [9:0]  issue_fn;
    reg        issue_full;

    always @* begin
        issue_sums   = 56'd0;
        issue_extras = 44'd0;
        issue_fn     = 10'd0;
        issue_full   = 1'b0;
        for (s4 = 0; s4 < SLOTS; s4 = s4 + 1) begin
            if (issue_slot[s4]) begin
                issue_sums = issue_sums | slot_sums[s4];
                issue_fn   = issue_fn | slot_fn[s4];
                issue_full = issue_full | slot_full[s4];
            end
            if (extras_slot[s4])
                issue_extras = issue_extras | slot_extras[s4];
        end
    end

    // Moment products
    // The slot multiplexer drives the multiplier input registers directly.
    reg        mult_valid;
    reg [2:0]  mult_order;
    reg [9:0]  mult_fn;

    always @(posedge clk) begin
        mult_valid <= !rst && issue && issue_full;
        mult_order <= issue_order;
        mult_fn    <= issue_fn;
    end

    wire signed [35:0] product [0:11];

    genvar mg, dg;
    generate
        for (mg = 0; mg < 3; mg = mg + 1) begin : g_moment
            for (dg = 0; dg < 4; dg = dg + 1) begin : g_depth
                summer_mult u_mult (
                    .clk(clk),
                    .a({4'd0, issue_sums[14 * dg +: 14]}),
                    .b({{10{weight[4 * mg + dg][7]}}, weight[4 * mg + dg]}),
                    .p(product[4 * mg + dg])
                );
            end
        end
    endgenerate

    // The multiplier outputs reach the fabric late, so they are registered
    // again before the adders.
    reg signed [22:0] product_q [0:11];
    reg               product_valid, sum_valid;
    reg [2:0]         product_order, sum_order;
    reg [9:0]         product_fn, sum_fn;

    always @(posedge clk) begin
        for (p7 = 0; p7 < 12; p7 = p7 + 1)
            product_q[p7] <= product[p7][22:0];
        product_valid <= !rst && mult_valid;
        product_order <= mult_order;
        product_fn    <= mult_fn;
        sum_valid     <= !rst && product_valid;
        sum_order     <= product_order;
        sum_fn        <= product_fn;
    end

    // Moments
    reg signed [23:0] moment [0:2];
    reg               moment_valid;
    reg [2:0]         moment_order;
    reg [9:0]         moment_fn;

    always @(posedge clk) begin
        for (m7 = 0; m7 < 3; m7 = m7 + 1)
            moment[m7] <= (product_q[4 * m7] + product_q[4 * m7 + 1]) + (product_q[4 * m7 + 2] + product_q[4 * m7 + 3]);
        moment_valid <= !rst && sum_valid;
        moment_order <= sum_order;
        moment_fn    <= sum_fn;
    end

    // Other features
    reg [43:0] extras_issued, extras_q;
    reg [7:0]  extras_bin [0:4];
    reg        extras_cand;

    always @(posedge clk) begin
        extras_issued <= issue_extras;
        extras_q      <= extras_issued;
        extras_bin[0] <= bin_value({8'd0,  extras_q[15:0]},  shift_pick[0], shift_over[0]);
        extras_bin[1] <= bin_value({16'd0, extras_q[43:36]}, shift_pick[4], shift_over[4]);
        extras_bin[2] <= bin_value({20'd0, extras_q[31:28]}, shift_pick[5], shift_over[5]);
        extras_bin[3] <= bin_value({20'd0, extras_q[35:32]}, shift_pick[6], shift_over[6]);
        extras_bin[4] <= bin_value({12'd0, extras_q[27:16]}, shift_pick[7], shift_over[7]);
        extras_cand   <= extras_q[15:0] >= cand_cut_q;
    end

    // Feature vector
    reg [8*NFEAT-1:0] vector;

    always @* begin
        vector = {8*NFEAT{1'b0}};
        vector[7:0]   = extras_bin[0];
        vector[15:8]  = bin_value(moment[0], shift_pick[1], shift_over[1]);
        vector[23:16] = bin_value(moment[1], shift_pick[2], shift_over[2]);
        vector[31:24] = bin_value(moment[2], shift_pick[3], shift_over[3]);
        vector[39:32] = extras_bin[1];
        vector[47:40] = extras_bin[2];
        vector[55:48] = extras_bin[3];
        vector[63:56] = extras_bin[4];
    end

    always @(posedge clk) begin
        f_valid <= !rst && moment_valid;
        f_vec   <= vector;
        f_win   <= lane_window(moment_order);
        f_cand  <= extras_cand;
        f_fn    <= moment_fn;
        f_first <= !rst && moment_valid && moment_order == 3'd0;
        f_last  <= !rst && moment_valid && moment_order == COUNT - 1;
    end

endmodule
