`timescale 1ns / 1ps

// Tree-ensemble scorer for the windows of one summer.
//
// Sixteen tree pipelines walk every window from root to leaf in step. The
// root feature is selected from f_vec in the cycle of f_valid, levels 1 to 4
// are read one, three, five and seven cycles later, and the taken leaves are
// summed in cycles 10 and 11. The last 0, 2 or 4 trees of a bank form the
// second score, the rest up to TREE_COUNT the first, and the ranking key is
// picked in cycle 12, so every output leaves exactly L_SC = 13 cycles after
// f_valid. Every host access to a tree takes port B of its node memory in a
// cycle without a level read.

module scorer #(
    parameter NFEAT = 10
) (
    input  wire               clk,
    input  wire               rst,

    // These must come straight from registers, because the root feature is
    // selected from them in their own cycle.
    input  wire               f_valid,
    input  wire [8*NFEAT-1:0] f_vec,
    input  wire [5:0]         f_win,
    input  wire               f_cand,
    input  wire [9:0]         f_fn,
    input  wire               bank_in,
    input  wire               active_bank,

    input  wire               mem_req,
    input  wire               mem_we,
    input  wire [15:0]        mem_addr,
    input  wire [15:0]        mem_wdata,
    input  wire               mem_shadow,
    output reg                mem_ack,
    output reg  [15:0]        mem_rdata,
    output reg                mem_err,

    output reg                s_valid,
    output reg  signed [15:0] s_score,
    output reg  signed [15:0] s_key,
    output reg  [7:0]         s_score2,
    output reg  [5:0]         s_win,
    output reg                s_cand,
    output reg  [7:0]         s_ebin,
    output reg  [9:0]         s_fn,
    output reg                s_bank
);

    localparam FW    = 8 * NFEAT;
    localparam META  = 6 + 1 + 10 + 8;

    // stage valid and bank, stage k is k cycles after f_valid
    // The stage registers are kept, so that the six scorers do not share
    // them across the die.
    reg [12:1] v;
    reg [12:1] bk;

    (* keep *)
    always @(posedge clk) begin
        if (rst)
            v <= 12'd0;
        else
            v <= {v[11:1], f_valid};
        bk <= {bk[11:1], bank_in};
    end

    // window features, kept up to the level 3 read
    reg [FW-1:0] feat [1:4];
    reg [FW-1:0] feat_a;
    reg [FW-1:0] feat_a_held;
    reg [FW-1:0] feat_b;
    reg          bank_a;
    reg          bank_a_held;
    reg          bank_b;
    integer k, m, g;

    // Port A serves stage 1 or 5 next cycle, port B stage 3 or 7. A window
    // at stage 3 or 7 was at stage 1 or 5 two cycles before, and no entries
    // are four cycles apart, so port B takes the port A choice two cycles
    // late instead of its own mux.
    always @(posedge clk) begin
        feat[1] <= f_vec;
        for (k = 2; k <= 4; k = k + 1)
            feat[k] <= feat[k-1];

        feat_a      <= f_valid ? f_vec : feat[4];
        bank_a      <= f_valid ? bank_in : bk[4];
        feat_a_held <= feat_a;
        bank_a_held <= bank_a;
        feat_b      <= feat_a_held;
        bank_b      <= bank_a_held;
    end

    // The bank input runs ahead of the active bank while a swap waits for
    // its event, so host accesses take the active bank from bank control.
    // It survives a core reset, unlike the window pipeline.
    wire latest_bank = active_bank;

    // window identity, carried to the output
    reg [META-1:0] meta [1:12];

    always @(posedge clk) begin
        meta[1] <= {f_fn, f_cand, f_win, f_vec[7:0]};
        for (m = 2; m <= 12; m = m + 1)
            meta[m] <= meta[m-1];
    end

    // host access
    localparam S_IDLE   = 3'd0;
    localparam S_DECODE = 3'd1;
    localparam S_EXEC   = 3'd2;
    localparam S_NODE   = 3'd3;
    localparam S_HOLD   = 3'd4;
    localparam S_GATHER = 3'd5;
    localparam S_SELECT = 3'd6;

    // The request is taken into kept registers of this scorer, and every
    // decode of it reads them. Decoded at the bus registers, the six scorers
    // shared the address check across the die.
    reg  [2:0]  state;
    (* keep *) reg        h_we;
    (* keep *) reg        h_shadow;
    (* keep *) reg        h_active;
    (* keep *) reg [15:0] h_addr;
    reg  [15:0] h_wdata;

    wire        h_bank = h_active ^ h_shadow;
    wire        h_bad  = (|h_addr[15:11]) | (h_addr[10] & (|h_addr[9:2]));

    wire [3:0]  h_tree   = h_addr[9:6];
    wire [5:0]  h_word   = h_addr[5:0];

    // decoded request, registered so that the memories see only flops
    reg         d_refuse;
    reg         d_register;
    reg         d_root;
    reg         d_leaf;
    reg  [15:0] d_tree;
    reg  [15:0] d_wdata;
    reg  [15:0] port_b_we;
    reg         port_b_host;
    reg         node_capture;

    // Bank registers. The second score's trees are kept as a code, 1 for
    // trees 14 and 15 and 2 for trees 12 to 15, which reads back as 2 or 4.
    reg  [4:0]  count0, count1;
    reg  [15:0] mask0, mask1;
    reg  [15:0] mask_new;
    reg  [1:0]  trees0, trees1;
    reg  [1:0]  key0, key1;
    reg  [3:0]  shift0, shift1;

    wire        wide0 = |trees0;
    wire        wide1 = |trees1;

    // Trees 16-n to 15 always give their leaf, because the leaf sum takes
    // them out of the first score.
    wire [15:0] taken0    = mask0 | {{2{wide0}}, {2{trees0[1]}}, 12'd0};
    wire [15:0] taken1    = mask1 | {{2{wide1}}, {2{trees1[1]}}, 12'd0};

    wire        slot_next = (state == S_NODE) & ~port_b_host & ~v[2] & ~v[6];
    wire [15:0] counted   = bk[8] ? taken1 : taken0;

    wire [16*16-1:0] node_rdata;
    wire [16*12-1:0] leaves;
    reg  [15:0] group [0:3];

    // Tree count 1 to 16 and its mask are decoded from the bits, because
    // comparing h_wdata with each tree number takes a carry chain apiece. The
    // limits of the second score's registers are decoded the same way.
    wire [4:0] bank_count = h_bank ? count1 : count0;
    wire [1:0] bank_trees = h_bank ? trees1 : trees0;
    wire [1:0] bank_key   = h_bank ? key1 : key0;

    wire count_ok  = (h_wdata[15:5] == 11'd0) &
                     (h_wdata[4] ? (h_wdata[3:0] == 4'd0) : (h_wdata[3:0] != 4'd0));
    wire above_14  = bank_count[4] | (bank_count[3:0] == 4'b1111);
    wire above_12  = bank_count[4] | ((bank_count[3:2] == 2'b11) & (bank_count[1:0] != 2'b00));
    wire trees_ok  = (h_wdata[15:3] == 13'd0) & ~h_wdata[0] &
                     (h_wdata[2] ? ~h_wdata[1] & ~above_12 :
                      h_wdata[1] ? ~above_14 : (bank_key == 2'd0));
    wire key_ok    = (h_wdata[15:2] == 14'd0) & ~(h_wdata[1] & h_wdata[0]) &
                     ((h_wdata[1:0] == 2'd0) | (bank_trees != 2'd0));
    wire shift_ok  = h_wdata[15:4] == 12'd0;
    reg  write_ok;

    always @(*)
        case (h_addr[1:0])
            2'd0:    write_ok = count_ok;
            2'd1:    write_ok = trees_ok;
            2'd2:    write_ok = key_ok;
            default: write_ok = shift_ok;
        endcase

    always @(posedge clk) begin
        if (state == S_DECODE) begin
            d_refuse   <= h_bad | (h_we & ~h_shadow) | (h_addr[10] & h_we & ~write_ok);
            d_register <= h_addr[10];
            d_root     <= h_word[5:1] == 5'd0;
            d_leaf     <= h_word[5];
            d_tree     <= 16'd1 << h_tree;
            if (h_word == 6'd1)
                d_wdata <= {8'd0, h_wdata[7:0]};
            else if (h_word == 6'd0 || h_word[5])
                d_wdata <= {4'd0, h_wdata[11:0]};
            else
                d_wdata <= h_wdata;
            mask_new <= h_wdata[4] ? 16'hffff : ~(16'hffff << h_wdata[3:0]);
        end
        port_b_host  <= slot_next;
        port_b_we    <= {16{slot_next & h_we}} & d_tree;
        node_capture <= port_b_host & ~h_we;
    end

    always @(posedge clk) begin
        mem_ack <= 1'b0;
        mem_err <= 1'b0;

        if (rst)
            state <= S_IDLE;
        else
            case (state)
                S_IDLE:
                    if (mem_req) begin
                        h_we     <= mem_we;
                        h_shadow <= mem_shadow;
                        h_active <= latest_bank;
                        h_addr   <= mem_addr;
                        h_wdata  <= mem_wdata;
                        state    <= S_DECODE;
                    end

                S_DECODE:
                    state <= S_EXEC;

                S_EXEC:
                    if (d_refuse) begin
                        mem_ack   <= 1'b1;
                        mem_err   <= 1'b1;
                        mem_rdata <= 16'd0;
                        state     <= S_IDLE;
                    end else if (d_register) begin
                        // a tree count write returns the bank to release 1.0
                        if (h_we & h_bank)
                            case (h_addr[1:0])
                                2'd0: begin
                                    count1 <= h_wdata[4:0];
                                    mask1  <= mask_new;
                                    trees1 <= 2'd0;
                                    key1   <= 2'd0;
                                    shift1 <= 4'd0;
                                end
                                2'd1:    trees1 <= h_wdata[2:1];
                                2'd2:    key1   <= h_wdata[1:0];
                                default: shift1 <= h_wdata[3:0];
                            endcase
                        if (h_we & ~h_bank)
                            case (h_addr[1:0])
                                2'd0: begin
                                    count0 <= h_wdata[4:0];
                                    mask0  <= mask_new;
                                    trees0 <= 2'd0;
                                    key0   <= 2'd0;
                                    shift0 <= 4'd0;
                                end
                                2'd1:    trees0 <= h_wdata[2:1];
                                2'd2:    key0   <= h_wdata[1:0];
                                default: shift0 <= h_wdata[3:0];
                            endcase
                        mem_ack <= 1'b1;
                        if (h_we)
                            mem_rdata <= 16'd0;
                        else
                            case (h_addr[1:0])
                                2'd0:    mem_rdata <= {11'd0, bank_count};
                                2'd1:    mem_rdata <= {13'd0, bank_trees, 1'b0};
                                2'd2:    mem_rdata <= {14'd0, bank_key};
                                default: mem_rdata <= {12'd0, h_bank ? shift1 : shift0};
                            endcase
                        state <= S_IDLE;
                    end else
                        state <= S_NODE;

                S_NODE:
                    if (port_b_host) begin
                        if (h_we) begin
                            mem_ack   <= 1'b1;
                            mem_rdata <= 16'd0;
                            state     <= S_IDLE;
                        end else
                            state <= S_HOLD;
                    end

                S_HOLD:
                    state <= S_GATHER;

                S_GATHER:
                    state <= S_SELECT;

                default: begin
                    mem_ack   <= 1'b1;
                    mem_rdata <= group[0] | group[1] | group[2] | group[3];
                    state     <= S_IDLE;
                end
            endcase
    end

    // Read data in two registered steps, four trees at a time first. Trees
    // other than the addressed one capture zero, so an OR replaces the mux.
    always @(posedge clk)
        if (state == S_GATHER)
            for (g = 0; g < 4; g = g + 1)
                group[g] <= node_rdata[64*g +: 16] | node_rdata[64*g + 16 +: 16] |
                            node_rdata[64*g + 32 +: 16] | node_rdata[64*g + 48 +: 16];

    // Trees 12 to 15 also select slots 8 and 9, but only for a window whose
    // bank has a second score.
    wire wide_root = bank_in ? wide1 : wide0;
    wire wide_a    = bank_a ? wide1 : wide0;
    wire wide_b    = bank_b ? wide1 : wide0;

    // trees
    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : tree
            tree_pipe #(.NFEAT(NFEAT), .WIDE(t >= 12)) pipe (
                .clk          (clk),
                .bank_in      (bank_in),
                .bank_a       (bank_a),
                .bank_b       (bank_b),
                .bank9        (bk[9]),
                .v0           (f_valid),
                .v1           (v[1]),
                .v3           (v[3]),
                .counted      (counted[t]),
                .wide_root    (wide_root),
                .wide_a       (wide_a),
                .wide_b       (wide_b),
                .feat0        (f_vec),
                .feat_a       (feat_a),
                .feat_b       (feat_b),
                .host_bank    (h_bank),
                .host_word    (h_word),
                .host_wdata   (d_wdata),
                .host_root    (d_root),
                .host_leaf    (d_leaf),
                .port_b_host  (port_b_host),
                .port_b_we    (port_b_we[t]),
                .node_capture (node_capture),
                .host_tree    (d_tree[t]),
                .port_b_rdata (node_rdata[16*t +: 16]),
                .leaf         (leaves[12*t +: 12])
            );
        end
    endgenerate

    // Second score settings of the window's bank, taken with its leaf read
    reg [1:0] trees_9, trees_10;
    reg [5:0] key_shift_9, key_shift_10, key_shift_11, key_shift_12;

    always @(posedge clk) begin
        trees_9      <= bk[8] ? trees1 : trees0;
        key_shift_9  <= bk[8] ? {key1, shift1} : {key0, shift0};
        trees_10     <= trees_9;
        key_shift_10 <= key_shift_9;
        key_shift_11 <= key_shift_10;
        key_shift_12 <= key_shift_11;
    end

    // leaf sum, 16 to 4 at stage 10 and 4 to 1 at stage 11, in pairs
    wire [8*13-1:0] pair;
    wire [2*15-1:0] half;
    reg  [4*14-1:0] quad;
    genvar p;

    generate
        for (p = 0; p < 8; p = p + 1) begin : leaf_pair
            leaf_add #(.WIDTH(12)) add (
                .a   (leaves[24*p +: 12]),
                .b   (leaves[24*p + 12 +: 12]),
                .sum (pair[13*p +: 13])
            );
        end

        for (p = 0; p < 3; p = p + 1) begin : quad_sum
            always @(posedge clk)
                quad[14*p +: 14] <= $signed(pair[26*p +: 13]) + $signed(pair[26*p + 13 +: 13]);
        end

        for (p = 0; p < 2; p = p + 1) begin : quad_pair
            leaf_add #(.WIDTH(14)) add (
                .a   (quad[28*p +: 14]),
                .b   (quad[28*p + 14 +: 14]),
                .sum (half[15*p +: 15])
            );
        end
    endgenerate

    // The second score is the pair sum of trees 14 and 15 or the quad sum of
    // trees 12 to 15, and the first score's quad drops it.
    wire signed [12:0] pair_12 = pair[78 +: 13];
    wire signed [12:0] pair_14 = pair[91 +: 13];
    wire signed [13:0] quad_12 = pair_12 + pair_14;
    reg  signed [13:0] second;

    always @(posedge clk)
        case (trees_10)
            2'd1: begin
                quad[42 +: 14] <= {pair_12[12], pair_12};
                second         <= {pair_14[12], pair_14};
            end
            2'd2: begin
                quad[42 +: 14] <= 14'd0;
                second         <= quad_12;
            end
            default: begin
                quad[42 +: 14] <= quad_12;
                second         <= 14'd0;
            end
        endcase

    // both scores at stage 11
    reg signed [15:0] first_sum;
    reg signed [13:0] second_sum;

    always @(posedge clk) begin
        first_sum  <= $signed(half[14:0]) + $signed(half[29:15]);
        second_sum <= second;
    end

    // Stage 12: ranking key, and the second score's field
    wire [1:0] key_12   = key_shift_12[5:4];
    wire [3:0] shift_12 = key_shift_12[3:0];

    // The compare is the sign of a 17-bit difference, which leaves the
    // carry chain as a sum bit with no signed-compare logic behind it.
    wire [15:0] second_wide = {{2{second_sum[13]}}, second_sum};
    wire [16:0] key_margin  = {first_sum[15], first_sum} - {second_wide[15], second_wide};
    wire        key_second  = key_12[0] | (key_12[1] & key_margin[16]);

    // The shift takes its large steps first, which leaves fewer bits for the
    // later ones. Only shifts of 0 to 5 can leave more than 8 bits.
    wire        sign = second_sum[13];
    wire [13:0] by_8 = shift_12[3] ? {{8{sign}}, second_sum[13:8]} : second_sum;
    wire [10:0] by_4 = shift_12[2] ? {sign, by_8[13:4]} : by_8[10:0];
    wire [8:0]  by_2 = shift_12[1] ? by_4[10:2] : by_4[8:0];
    wire [7:0]  by_1 = shift_12[0] ? by_2[8:1] : by_2[7:0];

    // fits[k] when bits 13 to k of the second score are all its sign
    reg [12:7] fits;
    reg        saturate;
    integer    j;

    always @(*) begin
        fits[12] = second_sum[12] == sign;
        for (j = 11; j >= 7; j = j - 1)
            fits[j] = fits[j+1] & (second_sum[j] == sign);

        case (shift_12)
            4'd0:    saturate = ~fits[7];
            4'd1:    saturate = ~fits[8];
            4'd2:    saturate = ~fits[9];
            4'd3:    saturate = ~fits[10];
            4'd4:    saturate = ~fits[11];
            4'd5:    saturate = ~fits[12];
            default: saturate = 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            s_valid <= 1'b0;
        else
            s_valid <= v[12];
        s_score <= first_sum;
        s_key   <= key_second ? second_wide : first_sum;
        s_bank  <= bk[12];
        {s_fn, s_cand, s_win, s_ebin} <= meta[12];

        // the negative limit is the flip-flops' synchronous reset value
        if (saturate & sign)
            s_score2 <= 8'h80;
        else if (saturate)
            s_score2 <= 8'h7f;
        else
            s_score2 <= by_1;
    end

`ifndef SYNTHESIS
    // port and comparator sharing checks
    integer check_failures;
    initial check_failures = 0;

    always @(posedge clk)
        if (!rst) begin
            if (v[1] && v[5]) begin
                check_failures <= check_failures + 1;
                $display("%t scorer: port A has level 1 and level 3 reads", $time);
            end
            if (v[3] && v[7]) begin
                check_failures <= check_failures + 1;
                $display("%t scorer: port B has level 2 and level 4 reads", $time);
            end
            if (port_b_host && (v[3] || v[7])) begin
                check_failures <= check_failures + 1;
                $display("%t scorer: host access meets a level read on port B", $time);
            end
            if (port_b_we != 16'd0 && !port_b_host) begin
                check_failures <= check_failures + 1;
                $display("%t scorer: node write outside a host slot", $time);
            end
        end
`endif

    // Power-up values
    // The bank registers have no reset, because the bank survives every
    // reset. Configuration clears them, and the initial values say so to the
    // simulators, so a bank read before its first write is 0 there too.
    initial begin
        count0 = 5'd0;
        count1 = 5'd0;
        mask0  = 16'd0;
        mask1  = 16'd0;
        trees0 = 2'd0;
        trees1 = 2'd0;
        key0   = 2'd0;
        key1   = 2'd0;
        shift0 = 4'd0;
        shift1 = 4'd0;
    end

endmodule
