// Tower decode: cuts each tower row out of the nibble stream in the cycle that
// presents its last nibble, and looks its energy codes up in 24 block RAM
// tables (one per column and depth, 12 rows each). The energies go out and,
// in the same cycle, into the 72 multipliers of the per-tower moments
// m_k = sum of W[k][d] E_d. Every field leaves as soon as it is formed,
// counted from the cycle with pl_fc at the row's last nibble: energies and
// delayed flags with row_valid 2 cycles later, totals 3, moments 5, and the
// ratio and cut flag 6, at most one row per cycle.
module tower_decode (
    input  wire             clk,
    input  wire             rst,

    input  wire [127:0]     pl_nib,
    input  wire [4:0]       pl_fc,
    input  wire [9:0]       pl_fn,
    input  wire             pl_valid,

    input  wire [1:0]       deep_start,
    input  wire [7:0]       ratio_cut,
    input  wire [31:0]      tclass,
    input  wire [95:0]      weights,
    input  wire             run,

    input  wire             mem_req,
    input  wire             mem_we,
    input  wire [15:0]      mem_addr,
    input  wire [15:0]      mem_wdata,
    output reg              mem_ack,
    output reg  [15:0]      mem_rdata,
    output reg              mem_err,

    output reg              row_valid,
    output reg  [3:0]       row_index,
    output reg  [9:0]       row_fn,
    output reg  [6*40-1:0]  row_energy,
    output reg  [5:0]       row_delayed,
    output reg  [6*12-1:0]  row_total,
    output reg  [6*60-1:0]  row_moment,
    output reg  [6*8-1:0]   row_ratio,
    output reg  [5:0]       row_pass
);

    integer r1, q2, m3, k4, k5, k6, k7, k8, k9, k10, k11, k12;

    // Row r ends in nibble k of the frame. Bits of a side are numbered from
    // 16 in nibble 0 so that nibble k holds positions 64k to 64k+63, and row
    // r starts at position 84r + 16.
    function [4:0] last_nibble;
        input integer r;
        begin
            last_nibble = (84 * r + 99) / 64;
        end
    endfunction

    function integer row_offset;
        input integer r;
        begin
            row_offset = 84 * r + 16 - 64 * (last_nibble(r) - 2);
        end
    endfunction

    function [4:0] completed_row;
        input [4:0] fc;
        begin
            case (fc)
                5'd1:    completed_row = {1'b1, 4'd0};
                5'd2:    completed_row = {1'b1, 4'd1};
                5'd4:    completed_row = {1'b1, 4'd2};
                5'd5:    completed_row = {1'b1, 4'd3};
                5'd6:    completed_row = {1'b1, 4'd4};
                5'd8:    completed_row = {1'b1, 4'd5};
                5'd9:    completed_row = {1'b1, 4'd6};
                5'd10:   completed_row = {1'b1, 4'd7};
                5'd12:   completed_row = {1'b1, 4'd8};
                5'd13:   completed_row = {1'b1, 4'd9};
                5'd14:   completed_row = {1'b1, 4'd10};
                5'd15:   completed_row = {1'b1, 4'd11};
                default: completed_row = 5'd0;
            endcase
        end
    endfunction

    // Nibble 0 carries three payload bits per lane above the marker
    function [63:0] first_nibble;
        input [63:0] nib;
        integer lane;
        begin
            first_nibble = 64'd0;
            for (lane = 0; lane < 16; lane = lane + 1)
                first_nibble[16 + 3 * lane +: 3] = nib[4 * lane + 1 +: 3];
        end
    endfunction

    // Normalising shift max(0, len(total) - 7), one-hot
    function [5:0] norm_shift;
        input [11:0] total;
        begin
            casez (total[11:7])
                5'b1????: norm_shift = 6'b100000;
                5'b01???: norm_shift = 6'b010000;
                5'b001??: norm_shift = 6'b001000;
                5'b0001?: norm_shift = 6'b000100;
                5'b00001: norm_shift = 6'b000010;
                default:  norm_shift = 6'b000001;
            endcase
        end
    endfunction

    function [6:0] normalised;
        input [11:0] value;
        input [5:0]  shift;
        integer e;
        begin
            normalised = 7'd0;
            for (e = 0; e < 6; e = e + 1)
                if (shift[e])
                    normalised = normalised | (value >> e);
        end
    endfunction

    // Configuration copies
    reg [3:0]  deep_mask;
    reg [7:0]  ratio_cut_q;
    reg [31:0] tclass_q;
    reg        run_q;
    reg signed [7:0] weight [0:11];

    always @(posedge clk) begin
        deep_mask    <= {1'b1, deep_start <= 2'd2, deep_start <= 2'd1, deep_start == 2'd0};
        ratio_cut_q  <= ratio_cut;
        tclass_q     <= tclass;
        run_q        <= run;
        for (k4 = 0; k4 < 12; k4 = k4 + 1)
            weight[k4] <= weights[8 * k4 +: 8];
    end

    // Nibble history
    // The row select is decoded a cycle ahead from the frame counter, so the
    // table address path starts at flops. A row whose frame counter did not
    // step as predicted is dropped.
    reg [127:0] nibble_last, nibble_before;
    reg         valid_last, valid_before;
    reg [4:0]   fc_expected;
    reg [11:0]  row_select;
    reg [3:0]   row_now;

    wire [4:0] fc_next         = (pl_fc == 5'd17) ? 5'd0 : pl_fc + 5'd1;
    wire [4:0] completion_next = completed_row(fc_next);
    wire [4:0] completion      = completed_row(pl_fc);

    always @(posedge clk) begin
        nibble_last   <= pl_nib;
        nibble_before <= nibble_last;
        fc_expected   <= fc_next;
        row_now       <= completion_next[3:0];
        row_select    <= completion_next[4] ? (12'd1 << completion_next[3:0]) : 12'd0;
        if (rst) begin
            valid_last   <= 1'b0;
            valid_before <= 1'b0;
        end else begin
            valid_last   <= pl_valid;
            valid_before <= valid_last;
        end
    end

    // Row extraction
    wire [191:0] span_left   = {pl_nib[63:0],   nibble_last[63:0],   nibble_before[63:0]};
    wire [191:0] span_right  = {pl_nib[127:64], nibble_last[127:64], nibble_before[127:64]};
    wire [191:0] span_left0  = {pl_nib[63:0],   first_nibble(nibble_last[63:0]),   64'd0};
    wire [191:0] span_right0 = {pl_nib[127:64], first_nibble(nibble_last[127:64]), 64'd0};

    reg [83:0] row_left, row_right;

    always @* begin
        row_left  = 84'd0;
        row_right = 84'd0;
        for (r1 = 0; r1 < 12; r1 = r1 + 1)
            if (row_select[r1]) begin
                row_left  = row_left  | (r1 == 0 ? span_left0[row_offset(r1) +: 84]  : span_left[row_offset(r1) +: 84]);
                row_right = row_right | (r1 == 0 ? span_right0[row_offset(r1) +: 84] : span_right[row_offset(r1) +: 84]);
            end
    end

    wire [167:0] row_bits = {row_right, row_left};

    // Rows 2, 5 and 8 start in the nibble before last
    wire row_complete = completion[4] && pl_valid && pl_fc == fc_expected && valid_last &&
                        (valid_before || !(completion[3:0] == 4'd2 || completion[3:0] == 4'd5 ||
                                           completion[3:0] == 4'd8));

    // Host access decode
    localparam HOST_IDLE = 3'd0, HOST_DECODE = 3'd1, HOST_SELECT = 3'd2, HOST_ACCESS = 3'd3,
               HOST_WAIT = 3'd4, HOST_ANSWER = 3'd5;

    reg [2:0]  host_state;
    reg        host_we;
    reg [15:0] host_addr;
    reg [9:0]  host_wdata;
    reg [23:0] host_select;
    reg [3:0]  host_row;
    reg [2:0]  host_column;
    reg        host_bad;

    wire [8:0] host_table    = host_addr[14:6];
    wire [6:0] host_position = host_table[8:2];

    // Table number to row and column, 4 (6 row + column) + depth
    reg [3:0] host_row_next;
    reg [2:0] host_column_next;

    always @* begin
        host_row_next    = 4'd0;
        host_column_next = host_position[2:0];
        for (q2 = 1; q2 < 12; q2 = q2 + 1)
            if (host_position >= 6 * q2) begin
                host_row_next    = q2;
                host_column_next = host_position - 6 * q2;
            end
    end

    // Tables
    wire [9:0] table_read [0:23];
    wire [9:0] table_host [0:23];

    genvar c, d;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_column
            for (d = 0; d < 4; d = d + 1) begin : g_depth
                tower_table u_table (
                    .clk(clk),
                    .read_addr({row_now, row_bits[28 * c + 6 * d +: 6]}),
                    .read_data(table_read[4 * c + d]),
                    .host_en(host_state == HOST_ACCESS && !host_bad && host_select[4 * c + d]),
                    .host_we(host_we),
                    .host_addr({host_row, host_addr[5:0]}),
                    .host_wdata(host_wdata),
                    .host_rdata(table_host[4 * c + d])
                );
            end
        end
    endgenerate

    // Host access
    reg [9:0] host_rdata_mux;

    always @* begin
        host_rdata_mux = 10'd0;
        for (m3 = 0; m3 < 24; m3 = m3 + 1)
            if (host_select[m3])
                host_rdata_mux = host_rdata_mux | table_host[m3];
    end

    always @(posedge clk) begin
        mem_ack <= 1'b0;
        mem_err <= 1'b0;
        if (rst) begin
            host_state  <= HOST_IDLE;
            host_select <= 24'd0;
            mem_rdata   <= 16'd0;
        end else begin
            case (host_state)
                HOST_IDLE:
                    if (mem_req) begin
                        host_we    <= mem_we;
                        host_addr  <= mem_addr;
                        host_wdata <= mem_wdata[9:0];
                        host_state <= HOST_DECODE;
                    end
                HOST_DECODE: begin
                    host_bad    <= host_addr[15] || host_table >= 9'd288 || (host_we && run_q);
                    host_row    <= host_row_next;
                    host_column <= host_column_next;
                    host_state  <= HOST_SELECT;
                end
                HOST_SELECT: begin
                    host_select <= 24'd1 << {host_column, host_table[1:0]};
                    host_state  <= HOST_ACCESS;
                end
                HOST_ACCESS:
                    if (host_bad) begin
                        mem_ack    <= 1'b1;
                        mem_err    <= 1'b1;
                        mem_rdata  <= 16'd0;
                        host_state <= HOST_IDLE;
                    end else
                        host_state <= HOST_WAIT;
                HOST_WAIT:
                    host_state <= HOST_ANSWER;
                HOST_ANSWER: begin
                    mem_ack    <= 1'b1;
                    mem_rdata  <= {6'd0, host_rdata_mux};
                    host_state <= HOST_IDLE;
                end
                default:
                    host_state <= HOST_IDLE;
            endcase
        end
    end

    // Stage 1: timing bits
    reg [23:0] timing_1;
    reg [3:0]  row_1;
    reg [9:0]  fn_1;
    reg        valid_1;

    always @(posedge clk) begin
        for (k5 = 0; k5 < 6; k5 = k5 + 1)
            timing_1[4 * k5 +: 4] <= row_bits[28 * k5 + 24 +: 4];
        row_1   <= row_now;
        fn_1    <= pl_fn;
        valid_1 <= !rst && row_complete;
    end

    // Stage 2: energies and timing class, the first row fields out
    always @(posedge clk) begin
        for (k6 = 0; k6 < 6; k6 = k6 + 1) begin
            row_energy[40 * k6 +: 40] <= {table_read[4 * k6 + 3], table_read[4 * k6 + 2],
                                          table_read[4 * k6 + 1], table_read[4 * k6]};
            row_delayed[k6] <= tclass_q[2 * timing_1[4 * k6 +: 4] + 1];
        end
        row_index <= row_1;
        row_fn    <= fn_1;
        row_valid <= !rst && valid_1;
    end

    // Moment products
    // The multipliers have their own copy of the energies, so that it can be
    // placed on the way to the DSP rows.
    reg [39:0] multiplier_energy [0:5];

    always @(posedge clk)
        if (valid_1)
            for (k11 = 0; k11 < 6; k11 = k11 + 1)
                multiplier_energy[k11] <= {table_read[4 * k11 + 3], table_read[4 * k11 + 2],
                                           table_read[4 * k11 + 1], table_read[4 * k11]};

    wire signed [35:0] product [0:5][0:11];

    genvar mc, mk, md;
    generate
        for (mc = 0; mc < 6; mc = mc + 1) begin : g_moment_column
            for (mk = 0; mk < 3; mk = mk + 1) begin : g_moment
                for (md = 0; md < 4; md = md + 1) begin : g_depth
                    summer_mult u_mult (
                        .clk(clk),
                        .a({8'd0, multiplier_energy[mc][10 * md +: 10]}),
                        .b({{10{weight[4 * mk + md][7]}}, weight[4 * mk + md]}),
                        .p(product[mc][4 * mk + md])
                    );
                end
            end
        end
    endgenerate

    // Stage 3: totals out, deep energy, normalising shift
    wire [11:0] total_2 [0:5];
    wire [11:0] total_3 [0:5];
    reg  [11:0] deep_3 [0:5];
    reg  [5:0]  shift_3 [0:5];

    genvar tc;
    generate
        for (tc = 0; tc < 6; tc = tc + 1) begin : g_total
            assign total_2[tc] = ({2'd0, row_energy[40 * tc +: 10]} + row_energy[40 * tc + 10 +: 10]) +
                                 ({2'd0, row_energy[40 * tc + 20 +: 10]} + row_energy[40 * tc + 30 +: 10]);
            assign total_3[tc] = row_total[12 * tc +: 12];
        end
    endgenerate

    always @(posedge clk)
        for (k7 = 0; k7 < 6; k7 = k7 + 1) begin
            row_total[12 * k7 +: 12] <= total_2[k7];
            shift_3[k7] <= norm_shift(total_2[k7]);
            deep_3[k7]  <= ((deep_mask[0] ? {2'd0, row_energy[40 * k7 +: 10]}      : 12'd0) +
                            (deep_mask[1] ? {2'd0, row_energy[40 * k7 + 10 +: 10]} : 12'd0)) +
                           ((deep_mask[2] ? {2'd0, row_energy[40 * k7 + 20 +: 10]} : 12'd0) +
                            {2'd0, row_energy[40 * k7 + 30 +: 10]});
        end

    // Stage 4: reciprocal address, normalised deep energy
    wire [15:0] recip_4 [0:5];
    reg  [6:0]  deep_4 [0:5];
    reg  [5:0]  nonzero_4, nonzero_5;

    genvar pair;
    generate
        for (pair = 0; pair < 3; pair = pair + 1) begin : g_recip
            tower_recip u_recip (
                .clk(clk),
                .total_a(total_3[2 * pair]),
                .total_b(total_3[2 * pair + 1]),
                .recip_a(recip_4[2 * pair]),
                .recip_b(recip_4[2 * pair + 1])
            );
        end
    endgenerate

    always @(posedge clk) begin
        for (k8 = 0; k8 < 6; k8 = k8 + 1) begin
            deep_4[k8]    <= normalised(deep_3[k8], shift_3[k8]);
            nonzero_4[k8] <= total_3[k8] != 12'd0;
        end
        nonzero_5 <= nonzero_4;
    end

    // Stage 5: moments out
    // m_k = sum of W[k][d] E_d is at most 4 x 128 x 1023 in size, 20 bits signed
    always @(posedge clk)
        for (k9 = 0; k9 < 6; k9 = k9 + 1)
            for (k12 = 0; k12 < 3; k12 = k12 + 1)
                row_moment[60 * k9 + 20 * k12 +: 20] <=
                    (product[k9][4 * k12][19:0] + product[k9][4 * k12 + 1][19:0]) +
                    (product[k9][4 * k12 + 2][19:0] + product[k9][4 * k12 + 3][19:0]);

    // Stage 6: ratio and cut
    // The reciprocal leaves its block RAM straight into the multiplier input
    // register, and the product is used from the multiplier without an output
    // register, which saves a cycle on the longest path to the scorers.
    wire signed [35:0] ratio_product [0:5];

    genvar rc;
    generate
        for (rc = 0; rc < 6; rc = rc + 1) begin : g_ratio
            summer_mult #(.OUTPUT_REG(0)) u_ratio_mult (
                .clk(clk),
                .a({2'd0, recip_4[rc]}),
                .b({11'd0, deep_4[rc]}),
                .p(ratio_product[rc])
            );
        end
    endgenerate

    always @(posedge clk)
        for (k10 = 0; k10 < 6; k10 = k10 + 1) begin
            row_ratio[8 * k10 +: 8] <= (|ratio_product[k10][22:15]) ? 8'd255 : ratio_product[k10][14:7];
            row_pass[k10] <= nonzero_5[k10] &&
                             (|ratio_product[k10][22:15] || ratio_product[k10][14:7] >= ratio_cut_q);
        end

endmodule
