// Window summer: when tower row i+2 arrives, the four windows of window row i
// are summed in one cycle from running row and pair sums, and their largest
// tower, ratio and timing counts and centre ratio follow a cycle later. Six
// summer lanes, one beside each scorer, take their windows from there and
// deliver the binned feature vectors in the scorer's entry order. A window
// enters its scorer 7 cycles after the frame cycle of its scheduled entry
// (8 cycles after row_valid of tower row 11 for windows 36 to 39).
module window_summer #(
    parameter NFEAT = 8
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   row_valid,
    input  wire [3:0]             row_index,
    input  wire [9:0]             row_fn,
    input  wire [6*62-1:0]        row_towers,

    input  wire [95:0]            weights,
    input  wire [63:0]            shifts,
    input  wire [15:0]            cand_cut,

    output wire [5:0]             f_valid,
    output wire [6*8*NFEAT-1:0]   f_vec,
    output wire [6*6-1:0]         f_win,
    output wire [5:0]             f_cand,
    output wire [6*10-1:0]        f_fn,
    output wire                   f_first,
    output wire                   f_last
);

    integer j1, d1, j2, k2, j3, j4, d4, f5;

    function [4:0] last_nibble;
        input [3:0] row;
        begin
            case (row)
                4'd0:    last_nibble = 5'd1;
                4'd1:    last_nibble = 5'd2;
                4'd2:    last_nibble = 5'd4;
                4'd3:    last_nibble = 5'd5;
                4'd4:    last_nibble = 5'd6;
                4'd5:    last_nibble = 5'd8;
                4'd6:    last_nibble = 5'd9;
                4'd7:    last_nibble = 5'd10;
                4'd8:    last_nibble = 5'd12;
                4'd9:    last_nibble = 5'd13;
                4'd10:   last_nibble = 5'd14;
                default: last_nibble = 5'd15;
            endcase
        end
    endfunction

    function [11:0] max2;
        input [11:0] a, b;
        begin
            max2 = (a > b) ? a : b;
        end
    endfunction

    // Tower fields
    wire [9:0]  energy [0:5][0:3];
    wire [11:0] total [0:5];
    wire [7:0]  ratio [0:5];
    wire [5:0]  pass, delayed;

    genvar c, dg;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_tower
            for (dg = 0; dg < 4; dg = dg + 1) begin : g_depth
                assign energy[c][dg] = row_towers[62 * c + 10 * dg +: 10];
            end
            assign total[c]   = row_towers[62 * c + 40 +: 12];
            assign ratio[c]   = row_towers[62 * c + 52 +: 8];
            assign pass[c]    = row_towers[62 * c + 60];
            assign delayed[c] = row_towers[62 * c + 61];
        end
    endgenerate

    // Frame cycle, equal to the completion nibble in the row_valid cycle
    reg [4:0] frame_cycle;

    always @(posedge clk)
        if (rst)
            frame_cycle <= 5'd0;
        else if (row_valid)
            frame_cycle <= last_nibble(row_index) + 5'd1;
        else
            frame_cycle <= (frame_cycle == 5'd17) ? 5'd0 : frame_cycle + 5'd1;

    // Row history
    reg       prev1_ok, prev2_ok;
    reg [3:0] prev1_row, prev2_row;
    reg [9:0] prev1_fn, prev2_fn;

    wire window_ok = row_valid && row_index >= 4'd2 &&
                     prev1_ok && prev1_row == row_index - 4'd1 && prev1_fn == row_fn &&
                     prev2_ok && prev2_row == row_index - 4'd2 && prev2_fn == row_fn;

    always @(posedge clk)
        if (rst) begin
            prev1_ok <= 1'b0;
            prev2_ok <= 1'b0;
        end else if (row_valid) begin
            prev1_ok  <= 1'b1;
            prev1_row <= row_index;
            prev1_fn  <= row_fn;
            prev2_ok  <= prev1_ok;
            prev2_row <= prev1_row;
            prev2_fn  <= prev1_fn;
        end

    // Window sums
    // Every row updates the three-tower sum of its own row (row_sum), the
    // six-tower sum with the row above (pair_sum) and completes the window
    // row two above, so each stage adds only one row.
    reg [11:0] row_sum  [0:3][0:3];
    reg [12:0] pair_sum [0:3][0:3];
    reg [13:0] window_sum [0:3][0:3];
    reg        sums_valid;
    reg [3:0]  sums_row;
    reg [9:0]  sums_fn;

    always @(posedge clk) begin
        if (row_valid)
            for (j1 = 0; j1 < 4; j1 = j1 + 1)
                for (d1 = 0; d1 < 4; d1 = d1 + 1) begin
                    row_sum[j1][d1]    <= (energy[j1][d1] + energy[j1 + 1][d1]) + energy[j1 + 2][d1];
                    pair_sum[j1][d1]   <= (row_sum[j1][d1] + energy[j1 + 2][d1]) + (energy[j1][d1] + energy[j1 + 1][d1]);
                    window_sum[j1][d1] <= (pair_sum[j1][d1] + energy[j1 + 2][d1]) + (energy[j1][d1] + energy[j1 + 1][d1]);
                end
        sums_valid <= !rst && window_ok;
        sums_row   <= row_index - 4'd2;
        sums_fn    <= row_fn;
    end

    // Column maxima and counts over the three rows
    reg [11:0] prev_total [0:5];
    reg [11:0] pair_max [0:5];
    reg [11:0] column_max [0:5];
    reg        prev_pass [0:5];
    reg        prev_delayed [0:5];
    reg [1:0]  pair_pass [0:5];
    reg [1:0]  pair_delayed [0:5];
    reg [1:0]  column_pass [0:5];
    reg [1:0]  column_delayed [0:5];
    reg [7:0]  prev_ratio [0:5];
    reg [7:0]  centre_ratio [0:3];

    always @(posedge clk)
        if (row_valid) begin
            for (k2 = 0; k2 < 6; k2 = k2 + 1) begin
                column_max[k2]     <= max2(pair_max[k2], total[k2]);
                pair_max[k2]       <= max2(prev_total[k2], total[k2]);
                prev_total[k2]     <= total[k2];
                column_pass[k2]    <= pair_pass[k2] + pass[k2];
                pair_pass[k2]      <= prev_pass[k2] + pass[k2];
                prev_pass[k2]      <= pass[k2];
                column_delayed[k2] <= pair_delayed[k2] + delayed[k2];
                pair_delayed[k2]   <= prev_delayed[k2] + delayed[k2];
                prev_delayed[k2]   <= delayed[k2];
                prev_ratio[k2]     <= ratio[k2];
            end
            for (j2 = 0; j2 < 4; j2 = j2 + 1)
                centre_ratio[j2] <= prev_ratio[j2 + 1];
        end

    // Window energy and the other window features
    reg [4*44-1:0] extras;
    reg            extras_valid;
    reg [3:0]      extras_row;

    always @(posedge clk) begin
        for (j3 = 0; j3 < 4; j3 = j3 + 1) begin
            extras[44 * j3 +: 16]      <= (window_sum[j3][0] + window_sum[j3][1]) + (window_sum[j3][2] + window_sum[j3][3]);
            extras[44 * j3 + 16 +: 12] <= max2(max2(column_max[j3], column_max[j3 + 1]), column_max[j3 + 2]);
            extras[44 * j3 + 28 +: 4]  <= column_pass[j3] + column_pass[j3 + 1] + column_pass[j3 + 2];
            extras[44 * j3 + 32 +: 4]  <= column_delayed[j3] + column_delayed[j3 + 1] + column_delayed[j3 + 2];
            extras[44 * j3 + 36 +: 8]  <= centre_ratio[j3];
        end
        extras_valid <= !rst && sums_valid;
        extras_row   <= sums_row;
    end

    reg [4*56-1:0] sums;

    always @* begin
        for (j4 = 0; j4 < 4; j4 = j4 + 1)
            for (d4 = 0; d4 < 4; d4 = d4 + 1)
                sums[56 * j4 + 14 * d4 +: 14] = window_sum[j4][d4];
    end

    // Shifts decoded once for all lanes, as a one-hot pick and a mask of the
    // bits that overflow a bin
    reg [8*16-1:0] shift_picks;
    reg [8*23-1:0] shift_overs;

    always @(posedge clk)
        for (f5 = 0; f5 < 8; f5 = f5 + 1) begin
            shift_picks[16 * f5 +: 16] <= 16'd1 << shifts[4 * f5 +: 4];
            shift_overs[23 * f5 +: 23] <= {23{1'b1}} << (shifts[4 * f5 +: 4] + 5'd8);
        end

    // Summer lanes
    wire [5:0] lane_first, lane_last;

    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : g_lane
            summer_lane #(.LANE(lane), .NFEAT(NFEAT)) u_lane (
                .clk(clk),
                .rst(rst),
                .frame_cycle(frame_cycle),
                .sums_valid(sums_valid),
                .sums_row(sums_row),
                .sums_fn(sums_fn),
                .sums(sums),
                .extras_valid(extras_valid),
                .extras_row(extras_row),
                .extras(extras),
                .weights(weights),
                .shift_picks(shift_picks),
                .shift_overs(shift_overs),
                .cand_cut(cand_cut),
                .f_valid(f_valid[lane]),
                .f_vec(f_vec[8 * NFEAT * lane +: 8 * NFEAT]),
                .f_win(f_win[6 * lane +: 6]),
                .f_cand(f_cand[lane]),
                .f_fn(f_fn[10 * lane +: 10]),
                .f_first(lane_first[lane]),
                .f_last(lane_last[lane])
            );
        end
    endgenerate

    // Windows 4 and 36 of scorer 0 are the first and last entries of an event
    assign f_first = lane_first[0];
    assign f_last  = lane_last[0];

endmodule
