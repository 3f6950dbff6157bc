// Tower decode: cuts each tower row out of the nibble stream as it completes,
// looks its energy codes up in 24 block RAM tables (one per column and depth,
// 12 rows each), and forms the total, deep-to-total ratio and timing class.
// A row leaves 8 cycles after the cycle that presents its last nibble, with
// every field of all six towers together, at most one row per cycle.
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
    output reg  [6*62-1:0]  row_towers
);

    integer r1, q2, m3, k4, k5, k6, k8, k9, k10, k11, k12;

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

    function [2:0] norm_shift;
        input [11:0] total;
        begin
            casez (total[11:7])
                5'b1????: norm_shift = 3'd5;
                5'b01???: norm_shift = 3'd4;
                5'b001??: norm_shift = 3'd3;
                5'b0001?: norm_shift = 3'd2;
                5'b00001: norm_shift = 3'd1;
                default:  norm_shift = 3'd0;
            endcase
        end
    endfunction

    // Configuration copies
    reg [3:0]  deep_mask;
    reg [7:0]  ratio_cut_q;
    reg [31:0] tclass_q;
    reg        run_q;

    always @(posedge clk) begin
        deep_mask    <= {1'b1, deep_start <= 2'd2, deep_start <= 2'd1, deep_start == 2'd0};
        ratio_cut_q  <= ratio_cut;
        tclass_q     <= tclass;
        run_q        <= run;
    end

    // Input registers and nibble history
    reg [127:0] nibble_now, nibble_last, nibble_before;
    reg         valid_now, valid_last, valid_before;
    reg [11:0]  row_select;
    reg [3:0]   row_now;
    reg         row_end;
    reg [9:0]   fn_now;

    wire [4:0] completion = completed_row(pl_fc);

    always @(posedge clk) begin
        nibble_now    <= pl_nib;
        nibble_last   <= nibble_now;
        nibble_before <= nibble_last;
        fn_now        <= pl_fn;
        row_now       <= completion[3:0];
        row_select    <= (completion[4] && pl_valid) ? (12'd1 << completion[3:0]) : 12'd0;
        if (rst) begin
            valid_now    <= 1'b0;
            valid_last   <= 1'b0;
            valid_before <= 1'b0;
            row_end      <= 1'b0;
        end else begin
            valid_now    <= pl_valid;
            valid_last   <= valid_now;
            valid_before <= valid_last;
            row_end      <= completion[4] && pl_valid;
        end
    end

    // Row extraction
    wire [191:0] span_left   = {nibble_now[63:0],   nibble_last[63:0],   nibble_before[63:0]};
    wire [191:0] span_right  = {nibble_now[127:64], nibble_last[127:64], nibble_before[127:64]};
    wire [191:0] span_left0  = {nibble_now[63:0],   first_nibble(nibble_last[63:0]),   64'd0};
    wire [191:0] span_right0 = {nibble_now[127:64], first_nibble(nibble_last[127:64]), 64'd0};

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
    wire row_complete = row_end && valid_now && valid_last &&
                        (valid_before || !(row_select[2] || row_select[5] || row_select[8]));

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

    // Stage 2: table address, timing bits
    reg [23:0] timing_2;
    reg [3:0]  row_2;
    reg [9:0]  fn_2;
    reg        valid_2;

    always @(posedge clk) begin
        for (k4 = 0; k4 < 6; k4 = k4 + 1)
            timing_2[4 * k4 +: 4] <= row_bits[28 * k4 + 24 +: 4];
        row_2 <= row_now;
        fn_2  <= fn_now;
        valid_2 <= !rst && row_complete;
    end

    // Stage 3: energies, timing class
    reg [39:0] energy_3 [0:5];
    reg [5:0]  delayed_3;
    reg [3:0]  row_3;
    reg [9:0]  fn_3;
    reg        valid_3;

    always @(posedge clk) begin
        for (k5 = 0; k5 < 6; k5 = k5 + 1)
            energy_3[k5] <= {table_read[4 * k5 + 3], table_read[4 * k5 + 2], table_read[4 * k5 + 1], table_read[4 * k5]};
        for (k5 = 0; k5 < 6; k5 = k5 + 1)
            delayed_3[k5] <= tclass_q[2 * timing_2[4 * k5 +: 4] + 1];
        row_3     <= row_2;
        fn_3      <= fn_2;
        valid_3   <= !rst && valid_2;
    end

    // Stage 4: total and deep energy
    reg [11:0] total_4 [0:5];
    reg [11:0] deep_4  [0:5];
    reg [39:0] energy_4 [0:5];
    reg [5:0]  delayed_4;
    reg [3:0]  row_4;
    reg [9:0]  fn_4;
    reg        valid_4;

    always @(posedge clk) begin
        for (k6 = 0; k6 < 6; k6 = k6 + 1) begin
            total_4[k6] <= (energy_3[k6][9:0] + energy_3[k6][19:10]) + (energy_3[k6][29:20] + energy_3[k6][39:30]);
            deep_4[k6]  <= ((deep_mask[0] ? {2'd0, energy_3[k6][9:0]}   : 12'd0) +
                            (deep_mask[1] ? {2'd0, energy_3[k6][19:10]} : 12'd0)) +
                           ((deep_mask[2] ? {2'd0, energy_3[k6][29:20]} : 12'd0) +
                            {2'd0, energy_3[k6][39:30]});
            energy_4[k6] <= energy_3[k6];
        end
        delayed_4 <= delayed_3;
        row_4     <= row_3;
        fn_4      <= fn_3;
        valid_4   <= !rst && valid_3;
    end

    // Stage 5: normalise, reciprocal table address
    reg [6:0]  u_5 [0:5];
    reg [51:0] carry_5 [0:5];
    reg [5:0]  delayed_5;
    reg [3:0]  row_5;
    reg [9:0]  fn_5;
    reg        valid_5;

    always @(posedge clk) begin
        for (k8 = 0; k8 < 6; k8 = k8 + 1) begin
            u_5[k8]     <= deep_4[k8] >> norm_shift(total_4[k8]);
            carry_5[k8] <= {total_4[k8], energy_4[k8]};
        end
        delayed_5 <= delayed_4;
        row_5     <= row_4;
        fn_5      <= fn_4;
        valid_5   <= !rst && valid_4;
    end

    wire [15:0] recip_5 [0:5];

    genvar pair;
    generate
        for (pair = 0; pair < 3; pair = pair + 1) begin : g_recip
            tower_recip u_recip (
                .clk(clk),
                .total_a(total_4[2 * pair]),
                .total_b(total_4[2 * pair + 1]),
                .recip_a(recip_5[2 * pair]),
                .recip_b(recip_5[2 * pair + 1])
            );
        end
    endgenerate

    // Stage 6: multiplier inputs
    reg [15:0] recip_6 [0:5];
    reg [6:0]  u_6 [0:5];
    reg [51:0] carry_6 [0:5];
    reg [5:0]  delayed_6;
    reg [3:0]  row_6;
    reg [9:0]  fn_6;
    reg        valid_6;

    always @(posedge clk) begin
        for (k9 = 0; k9 < 6; k9 = k9 + 1) begin
            recip_6[k9] <= recip_5[k9];
            u_6[k9]     <= u_5[k9];
            carry_6[k9] <= carry_5[k9];
        end
        delayed_6 <= delayed_5;
        row_6     <= row_5;
        fn_6      <= fn_5;
        valid_6   <= !rst && valid_5;
    end

    // Stage 7: multiplier outputs
    reg [22:0] product_7 [0:5];
    reg [51:0] carry_7 [0:5];
    reg [5:0]  delayed_7;
    reg [3:0]  row_7;
    reg [9:0]  fn_7;
    reg        valid_7;

    always @(posedge clk) begin
        for (k12 = 0; k12 < 6; k12 = k12 + 1) begin
            product_7[k12] <= u_6[k12] * recip_6[k12];
            carry_7[k12]   <= carry_6[k12];
        end
        delayed_7 <= delayed_6;
        row_7     <= row_6;
        fn_7      <= fn_6;
        valid_7   <= !rst && valid_6;
    end

    // Stage 8: ratio, cut, row out
    reg [7:0] ratio_7 [0:5];

    always @* begin
        for (k10 = 0; k10 < 6; k10 = k10 + 1)
            ratio_7[k10] = (|product_7[k10][22:15]) ? 8'd255 : product_7[k10][14:7];
    end

    always @(posedge clk) begin
        for (k11 = 0; k11 < 6; k11 = k11 + 1)
            row_towers[62 * k11 +: 62] <= {delayed_7[k11],
                                         carry_7[k11][51:40] != 12'd0 && product_7[k11][22:7] >= {8'd0, ratio_cut_q},
                                         ratio_7[k11], carry_7[k11]};
        row_index <= row_7;
        row_fn    <= fn_7;
        row_valid <= !rst && valid_7;
    end

endmodule
