`timescale 1ns / 1ps

// One tree of the ensemble: root registers, node block RAM, leaf RAMs.
//
// A window spends one cycle at the root and two at each of levels 1 to 4. In
// the read cycle the parent's compare is finished, the RAM address is applied
// and the node's feature is selected. In the next cycle the RAM delivers the
// node record, which is only registered. Port A serves levels 1 and 3, port B
// levels 2 and 4 and the host, so each port is shared by two windows four
// stages apart. The leaves below the level-4 node are read from both banks
// while its record arrives, and the taken leaf is chosen one cycle later. A
// wide tree also selects slots 8 and 9, on a path of their own that joins the
// 8:1 select one cycle after the read.

module tree_pipe #(
    parameter NFEAT = 10,
    parameter WIDE  = 0
) (
    input  wire               clk,

    // shared pipeline state
    input  wire               bank_in,
    input  wire               bank_a,
    input  wire               bank_b,
    input  wire               bank9,
    input  wire               v0,
    input  wire               v1,
    input  wire               v3,
    input  wire               counted,
    input  wire               wide_root,
    input  wire               wide_a,
    input  wire               wide_b,
    input  wire [8*NFEAT-1:0] feat0,
    input  wire [8*NFEAT-1:0] feat_a,
    input  wire [8*NFEAT-1:0] feat_b,

    // host access, always through port B
    input  wire               host_bank,
    input  wire [5:0]         host_word,
    input  wire [15:0]        host_wdata,
    input  wire               host_root,
    input  wire               host_leaf,
    input  wire               port_b_host,
    input  wire               port_b_we,
    input  wire               node_capture,
    input  wire               host_tree,
    output reg  [15:0]        port_b_rdata,

    output reg  signed [11:0] leaf
);

    // x > h as the borrow of h - x, which maps onto the carry chain alone
    function greater;
        input [7:0] x;
        input [7:0] h;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [8:0] difference;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            difference = {1'b0, h} - {1'b0, x};
            greater = difference[8];
        end
    endfunction

    // root records of banks 0 and 1
    reg [11:0] root0, root1;
    reg [7:0]  child0, child1;

    always @(posedge clk) begin
        if (port_b_we & host_root & ~host_word[0] & ~host_bank)
            root0 <= host_wdata[11:0];
        if (port_b_we & host_root & ~host_word[0] & host_bank)
            root1 <= host_wdata[11:0];
        if (port_b_we & host_root & host_word[0] & ~host_bank)
            child0 <= host_wdata[7:0];
        if (port_b_we & host_root & host_word[0] & host_bank)
            child1 <= host_wdata[7:0];
    end

    // Stage 0: root feature, threshold and child features of the entering
    // window's bank, for the port B comparator. The bank muxes stay separate
    // nets so that the late RAM outputs pass only the last 2:1 mux into h_b
    // and child_a.
    wire [3:0] root_index = bank_in ? root1[11:8] : root0[11:8];
    wire [7:0] root_x;

    feature_mux #(.NFEAT(8)) root_select (.features(feat0[63:0]), .index(root_index), .x(root_x));
    (* keep *) wire [7:0] root_h  = bank_in ? root1[7:0] : root0[7:0];
    (* keep *) wire [7:0] root_cf = bank_in ? child1 : child0;

    // Node memory, one bank in each half, word n of a bank at host word n:
    // root copy at 0 and 1, node (L, j) at 2^L + j, leaf copies from 32.
    // The host writes only the shadow bank while level reads use the other,
    // so ports A and B never meet on one word and collisions need no care.
    (* ram_style = "block", no_rw_check *)
    reg [15:0] nodes [0:127];
    reg [15:0] rec_a;
    reg [15:0] rec_b;

    reg  [7:0] x_a, x_b;
    reg  [7:0] x_a_pair, x_b_pair;
    reg  [7:0] x_a_held, x_b_held, x_leaf;
    reg  [7:0] h_a, h_b, h_leaf;
    reg  [3:0] child_a_hi, child_a_lo;
    reg  [7:0] child_b;

    // The RAM output arrives late, so the cycle after a read only registers
    // the threshold and the compare is made at the start of the next read.
    // The port B comparator also makes the root compare for a window entering
    // stage 1, which never meets a level 2 window because no two entries are
    // four cycles apart. The level 4 compare has its own comparator, because
    // entries eight cycles apart do occur.
    wire       ga = greater(x_a_held, h_a);
    wire       gb = greater(x_b_held, h_b);
    wire       gl = greater(x_leaf, h_leaf);

    // branch bits of the window at each stage, newest bit excluded
    reg        path2, path3;
    reg [1:0]  path4, path5;
    reg [2:0]  path6, path7;
    reg [3:0]  path8;

    // port A: level 1 at stage 1, level 3 at stage 5
    wire [3:0] index_a  = gb ? child_a_hi : child_a_lo;
    wire [5:0] word_a   = v1 ? {5'b00001, gb} : {3'b001, path5, gb};

    // port B: level 2 at stage 3, level 4 at stage 7, host otherwise
    wire [3:0] index_b  = ga ? child_b[7:4] : child_b[3:0];
    wire [5:0] word_b   = v3 ? {4'b0001, path3, ga} : {2'b01, path7, ga};
    wire [6:0] addr_a   = {bank_a, word_a};
    wire [6:0] addr_b   = port_b_host ? {host_bank, host_word} : {bank_b, word_b};

    always @(posedge clk)
        rec_a <= nodes[addr_a];

    always @(posedge clk) begin
        if (port_b_we)
            nodes[addr_b] <= host_wdata;
        rec_b <= nodes[addr_b];
    end

    // feature select beside the RAM access
    wire [7:0] select_a, select_b;

    feature_mux #(.NFEAT(8)) port_a_select (.features(feat_a[63:0]), .index(index_a), .x(select_a));
    feature_mux #(.NFEAT(8)) port_b_select (.features(feat_b[63:0]), .index(index_b), .x(select_b));

    // Slots 8 and 9 of a wide tree
    // The ports' pair registers are cleared for any other feature through
    // their synchronous reset, which keeps that decode of the index beside
    // the 8:1 select instead of in front of the pair LUT4.
    wire [7:0] root_pair, pair_a, pair_b;
    wire       pair_a_selected, pair_b_selected;

    generate
        if (WIDE != 0 && NFEAT > 8) begin : wide_select
            wire root_gate = wide_root & (root_index[3:1] == 3'b100);

            feature_pair root_slots (.features(feat0[79:64]), .index0(root_index[0]), .gate(root_gate),
                                     .x(root_pair));
            feature_pair port_a_slots (.features(feat_a[79:64]), .index0(index_a[0]), .gate(wide_a),
                                       .x(pair_a));
            feature_pair port_b_slots (.features(feat_b[79:64]), .index0(index_b[0]), .gate(wide_b),
                                       .x(pair_b));

            assign pair_a_selected = index_a[3:1] == 3'b100;
            assign pair_b_selected = index_b[3:1] == 3'b100;
        end else begin : narrow_select
            assign root_pair       = 8'd0;
            assign pair_a          = 8'd0;
            assign pair_b          = 8'd0;
            assign pair_a_selected = 1'b0;
            assign pair_b_selected = 1'b0;
        end
    endgenerate

    always @(posedge clk) begin
        x_a      <= select_a;
        x_b      <= select_b;
        x_a_pair <= pair_a_selected ? pair_a : 8'd0;
        x_b_pair <= pair_b_selected ? pair_b : 8'd0;

        h_a      <= rec_a[7:0];
        x_a_held <= x_a | x_a_pair;
        h_b      <= v0 ? root_h : rec_b[7:0];
        x_b_held <= v0 ? root_x | root_pair : x_b | x_b_pair;
        h_leaf   <= rec_b[7:0];
        x_leaf   <= x_b | x_b_pair;

        child_a_hi <= v0 ? root_cf[7:4] : rec_b[15:12];
        child_a_lo <= v0 ? root_cf[3:0] : rec_b[11:8];
        child_b    <= rec_a[15:8];

        path2 <= gb;
        path3 <= path2;
        path4 <= {path3, ga};
        path5 <= path4;
        path6 <= {path5, gb};
        path7 <= path6;
        path8 <= {path7, ga};
    end

    // host read data is held at once because the RAM output is late
    always @(posedge clk)
        if (node_capture)
            port_b_rdata <= host_tree ? rec_b : 16'd0;

    // Leaves: even and odd children of each level-4 node, one 16-word RAM of
    // each per bank. All four reads are registered in stage 8, and stage 9
    // picks one by bank and compare, so no mux sits between RAM and register.
    reg [11:0] even_bank0 [0:15];
    reg [11:0] even_bank1 [0:15];
    reg [11:0] odd_bank0  [0:15];
    reg [11:0] odd_bank1  [0:15];
    reg [11:0] even0, even1, odd0, odd1;
    reg        take_leaf;
    wire [3:0] leaf_waddr = host_word[4:1];
    wire       leaf_we = port_b_we & host_leaf;

    always @(posedge clk) begin
        if (leaf_we & ~host_word[0] & ~host_bank)
            even_bank0[leaf_waddr] <= host_wdata[11:0];
        if (leaf_we & ~host_word[0] & host_bank)
            even_bank1[leaf_waddr] <= host_wdata[11:0];
        if (leaf_we & host_word[0] & ~host_bank)
            odd_bank0[leaf_waddr] <= host_wdata[11:0];
        if (leaf_we & host_word[0] & host_bank)
            odd_bank1[leaf_waddr] <= host_wdata[11:0];
    end

    always @(posedge clk) begin
        even0     <= even_bank0[path8];
        even1     <= even_bank1[path8];
        odd0      <= odd_bank0[path8];
        odd1      <= odd_bank1[path8];
        take_leaf <= counted;
    end

    // stage 9: leaf taken by the level-4 compare, zero beyond the tree count
    wire [11:0] leaf_next;

`ifdef SYNTHESIS
    // Per bit, each LUT4 picks the bank and clears the bit beyond the tree
    // count, and the slice's PFUMX takes the compare.
    genvar b;
    generate
        for (b = 0; b < 12; b = b + 1) begin : leaf_bit
            wire even_bit, odd_bit;

            LUT4 #(.INIT(16'hCA00)) even_lut (
                .A(even0[b]), .B(even1[b]), .C(bank9), .D(take_leaf), .Z(even_bit)
            );
            LUT4 #(.INIT(16'hCA00)) odd_lut (
                .A(odd0[b]), .B(odd1[b]), .C(bank9), .D(take_leaf), .Z(odd_bit)
            );
            PFUMX pick (.ALUT(odd_bit), .BLUT(even_bit), .C0(gl), .Z(leaf_next[b]));
        end
    endgenerate
`else
    wire [11:0] even_taken = bank9 ? even1 : even0;
    wire [11:0] odd_taken  = bank9 ? odd1 : odd0;

    assign leaf_next = take_leaf ? (gl ? odd_taken : even_taken) : 12'd0;
`endif

    always @(posedge clk)
        leaf <= leaf_next;

    // Power-up values of the root records, cleared by configuration
    initial begin
        root0  = 12'd0;
        root1  = 12'd0;
        child0 = 8'd0;
        child1 = 8'd0;
    end

endmodule
