// Window summer: every tower row updates running row and pair sums, so the
// four windows of window row i are complete as soon as the fields of tower row
// i+2 arrive. The moments and the delayed energy are summed like the energy,
// and all ten features of the four windows are binned together 4 cycles after
// row_valid. Six summer lanes, one beside each scorer, hand the windows over
// in the scorer's entry order. Taking row_valid of the row that completes at
// nibble n as cycle n, a window with entry cycle e is on f_valid at cycle
// e + 5, so windows 36 to 39 enter 6 cycles after row 11.
module window_summer #(
    parameter NFEAT = 10
) (
    input  wire                   clk,
    input  wire                   rst,

    input  wire                   row_valid,
    input  wire [3:0]             row_index,
    input  wire [9:0]             row_fn,
    input  wire [6*40-1:0]        row_energy,
    input  wire [5:0]             row_delayed,
    input  wire [6*12-1:0]        row_total,
    input  wire [6*60-1:0]        row_moment,
    input  wire [6*8-1:0]         row_ratio,
    input  wire [5:0]             row_pass,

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

    integer j1, d1, c2, j3, j4, c5, j5, k5, j6, j7, j8, f8, c9, j9;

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

    // The three compares run side by side
    function [7:0] max3;
        input [7:0] a, b, c;
        begin
            if (a >= b && a >= c)
                max3 = a;
            else if (b >= c)
                max3 = b;
            else
                max3 = c;
        end
    endfunction

    // Bin of x >>> shift, clamped to 0 to 255. The shift comes as a one-hot
    // pick, and the clamp compares x with a limit of 256 << shift on a carry
    // chain, which keeps the binning of the moments to a few LUT levels.
    function [7:0] shifted_bits;
        input [23:0] x;
        input [15:0] pick;
        integer b, t;
        begin
            shifted_bits = 8'd0;
            for (b = 0; b < 8; b = b + 1)
                for (t = 0; t < 16; t = t + 1)
                    if (b + t < 23)
                        shifted_bits[b] = shifted_bits[b] | (pick[t] & x[b + t]);
        end
    endfunction

    function [7:0] bin_value;
        input [23:0] x;
        input [15:0] pick;
        input [23:0] limit;
        begin
            if (x[23])
                bin_value = 8'd0;
            else if ({1'b0, x[22:0]} >= limit)
                bin_value = 8'd255;
            else
                bin_value = shifted_bits(x, pick);
        end
    endfunction

    // Plain shifter for the delayed energy, which has a cycle of its own
    function [7:0] sum_bin;
        input [15:0] x;
        input [3:0]  shift;
        reg   [15:0] y;
        begin
            y = x >> shift;
            sum_bin = (|y[15:8]) ? 8'd255 : y[7:0];
        end
    endfunction

    // Counts of 0 to 9 never reach the clamp. The shift comes as a one-hot
    // pick of 0 to 3, and a larger shift picks nothing and bins to 0.
    function [7:0] count_bin;
        input [3:0] count;
        input [3:0] pick;
        integer b, t;
        begin
            count_bin = 8'd0;
            for (b = 0; b < 4; b = b + 1)
                for (t = 0; t < 4; t = t + 1)
                    if (b + t < 4)
                        count_bin[b] = count_bin[b] | (pick[t] & count[b + t]);
        end
    endfunction

    // Configuration copies
    reg [15:0] shift_pick [0:9];
    reg [23:0] shift_limit [0:7];
    reg [3:0]  shift_q [0:9];
    reg [15:0] cand_cut_q;

    always @(posedge clk) begin
        for (f8 = 0; f8 < 8; f8 = f8 + 1)
            shift_limit[f8] <= 24'd256 << shifts[4 * f8 +: 4];
        for (f8 = 0; f8 < 10; f8 = f8 + 1) begin
            shift_pick[f8] <= 16'd1 << shifts[4 * f8 +: 4];
            shift_q[f8]    <= shifts[4 * f8 +: 4];
        end
        cand_cut_q <= cand_cut;
    end

    // Tower fields
    wire [9:0]         energy [0:5][0:3];
    wire [11:0]        total [0:5];
    wire signed [19:0] moment [0:5][0:2];
    wire [7:0]         ratio [0:5];

    genvar c, g;
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_tower
            for (g = 0; g < 4; g = g + 1) begin : g_depth
                assign energy[c][g] = row_energy[40 * c + 10 * g +: 10];
            end
            for (g = 0; g < 3; g = g + 1) begin : g_moment
                assign moment[c][g] = row_moment[60 * c + 20 * g +: 20];
            end
            assign total[c] = row_total[12 * c +: 12];
            assign ratio[c] = row_ratio[8 * c +: 8];
        end
    endgenerate

    // Field strobes
    // Totals arrive 1 cycle after row_valid, moments and cut flags 3 and
    // ratios 4.
    reg total_strobe, total_strobe_2, moment_strobe, ratio_strobe;

    always @(posedge clk)
        if (rst) begin
            total_strobe   <= 1'b0;
            total_strobe_2 <= 1'b0;
            moment_strobe  <= 1'b0;
            ratio_strobe   <= 1'b0;
        end else begin
            total_strobe   <= row_valid;
            total_strobe_2 <= total_strobe;
            moment_strobe  <= total_strobe_2;
            ratio_strobe   <= moment_strobe;
        end

    // Frame cycle
    // Equal to the completion nibble of a tower row in the cycle that bins
    // the window row it completes, 4 cycles after its row_valid. It is kept
    // one-hot, so that a lane decodes its entry cycles in one or two LUT
    // levels.
    reg [17:0] frame_cycle;

    always @(posedge clk)
        if (rst)
            frame_cycle <= 18'd1;
        else if (row_valid)
            frame_cycle <= 18'd1 << ((last_nibble(row_index) < 5'd3) ? last_nibble(row_index) + 5'd15 :
                                                                       last_nibble(row_index) - 5'd3);
        else
            frame_cycle <= {frame_cycle[16:0], frame_cycle[17]};

    // Row history
    // A row takes part in a window when it follows the last row, and the last
    // row followed the one before it. The second test is kept from the last
    // row in link_low and link_high, so a new row is compared with the last
    // row alone. The compare is kept as bit pairs and groups of disjoint
    // inputs, which holds it to three LUT levels. Left to itself, the mapper
    // chained the bit compares five levels deep.
    reg       prev_ok, link_low, link_high;
    reg [3:0] prev_next_row;
    reg [9:0] prev_fn;

    wire [13:0] row_key  = {row_fn, row_index};
    wire [13:0] prev_key = {prev_fn, prev_next_row};

    (* keep *)
    wire [6:0] key_same;

    genvar kb;
    generate
        for (kb = 0; kb < 7; kb = kb + 1) begin : g_key
            assign key_same[kb] = row_key[2 * kb +: 2] == prev_key[2 * kb +: 2];
        end
    endgenerate

    (* keep *)
    wire row_start = row_valid && row_index >= 4'd2;
    (* keep *)
    wire key_low = &key_same[3:0];
    (* keep *)
    wire key_high = &key_same[6:4] && prev_ok;
    (* keep *)
    wire start_link = row_start && link_low && link_high && !rst;

    always @(posedge clk)
        if (rst) begin
            prev_ok   <= 1'b0;
            link_low  <= 1'b0;
            link_high <= 1'b0;
        end else if (row_valid) begin
            prev_ok       <= 1'b1;
            link_low      <= key_low;
            link_high     <= key_high;
            prev_next_row <= row_index + 4'd1;
            prev_fn       <= row_fn;
        end

    // The window bus carries a flag for each window row rather than the row
    // number, so the lanes take their slot enables straight from flip-flops.
    reg       ok_1, ok_2, ok_3;
    reg [3:0] window_row_1, window_row_2, window_row_3;
    reg [9:0] bus_rows;
    reg [9:0] fn_1, fn_2, fn_3, fn_4;

    always @(posedge clk) begin
        ok_1         <= key_low && key_high && start_link;
        ok_2         <= !rst && ok_1;
        ok_3         <= !rst && ok_2;
        window_row_1 <= row_index - 4'd2;
        window_row_2 <= window_row_1;
        window_row_3 <= window_row_2;
        bus_rows     <= (!rst && ok_3) ? 10'd1 << window_row_3 : 10'd0;
        fn_1         <= row_fn;
        fn_2         <= fn_1;
        fn_3         <= fn_2;
        fn_4         <= fn_3;
    end

    // Energy sums
    // Each row updates the three-tower sum of its own row (row_sum), the
    // six-tower sum with the row above (pair_sum) and completes the window
    // row two above, so each stage adds only one row. The new row's sum is
    // formed once and added to the stored sums. Written out again in each
    // sum, it let Yosys merge every sum into one multi-operand adder whose
    // first levels are full adders in LUT4, which cost about 1,300 LUT4 more
    // here and in the moment sums.
    reg [11:0] new_row_sum [0:3][0:3];
    reg [11:0] row_sum  [0:3][0:3];
    reg [12:0] pair_sum [0:3][0:3];
    reg [13:0] window_sum [0:3][0:3];

    always @*
        for (j1 = 0; j1 < 4; j1 = j1 + 1)
            for (d1 = 0; d1 < 4; d1 = d1 + 1)
                new_row_sum[j1][d1] = energy[j1][d1] + energy[j1 + 1][d1] + energy[j1 + 2][d1];

    always @(posedge clk)
        if (row_valid)
            for (j1 = 0; j1 < 4; j1 = j1 + 1)
                for (d1 = 0; d1 < 4; d1 = d1 + 1) begin
                    row_sum[j1][d1]    <= new_row_sum[j1][d1];
                    pair_sum[j1][d1]   <= row_sum[j1][d1] + new_row_sum[j1][d1];
                    window_sum[j1][d1] <= pair_sum[j1][d1] + new_row_sum[j1][d1];
                end

    // Delayed tower counts
    reg [1:0] prev_delayed [0:5];
    reg [1:0] pair_delayed [0:5];
    reg [3:0] delayed_count [0:3];

    always @(posedge clk) begin
        if (row_valid)
            for (c2 = 0; c2 < 6; c2 = c2 + 1) begin
                pair_delayed[c2] <= prev_delayed[c2] + row_delayed[c2];
                prev_delayed[c2] <= row_delayed[c2];
            end
        for (j3 = 0; j3 < 4; j3 = j3 + 1)
            delayed_count[j3] <= (pair_delayed[j3] + pair_delayed[j3 + 1]) + (pair_delayed[j3 + 2] +
                                 row_delayed[j3] + row_delayed[j3 + 1] + row_delayed[j3 + 2]);
    end

    // Window energy, cut and the counts binned
    reg [15:0] window_energy [0:3];
    reg [7:0]  energy_bin_3 [0:3], energy_bin [0:3];
    reg [3:0]  window_cand_3, window_cand;
    reg [7:0]  delayed_bin_2 [0:3], delayed_bin_3 [0:3], delayed_bin [0:3];

    always @(posedge clk) begin
        for (j4 = 0; j4 < 4; j4 = j4 + 1) begin
            window_energy[j4] <= (window_sum[j4][0] + window_sum[j4][1]) + (window_sum[j4][2] + window_sum[j4][3]);
            energy_bin_3[j4]  <= bin_value({8'd0, window_energy[j4]}, shift_pick[0], shift_limit[0]);
            energy_bin[j4]    <= energy_bin_3[j4];
            window_cand_3[j4] <= window_energy[j4] >= cand_cut_q;
            delayed_bin_2[j4] <= count_bin(delayed_count[j4], shift_pick[6][3:0]);
            delayed_bin_3[j4] <= delayed_bin_2[j4];
            delayed_bin[j4]   <= delayed_bin_3[j4];
        end
        window_cand <= window_cand_3;
    end

    // Largest tower total
    // The bin never falls as the total grows, so the bin of the largest
    // total is the largest of the three column bins. The columns are binned
    // first, which leaves 8-bit compares for the windows.
    reg [11:0] prev_total [0:5];
    reg [11:0] pair_max [0:5];
    reg [11:0] column_max [0:5];
    reg [7:0]  column_bin [0:5];
    reg [7:0]  max_bin [0:3];

    always @(posedge clk) begin
        if (total_strobe)
            for (c5 = 0; c5 < 6; c5 = c5 + 1) begin
                column_max[c5] <= max2(pair_max[c5], total[c5]);
                pair_max[c5]   <= max2(prev_total[c5], total[c5]);
                prev_total[c5] <= total[c5];
            end
        for (c5 = 0; c5 < 6; c5 = c5 + 1)
            column_bin[c5] <= bin_value({12'd0, column_max[c5]}, shift_pick[7], shift_limit[7]);
        for (j5 = 0; j5 < 4; j5 = j5 + 1)
            max_bin[j5] <= max3(column_bin[j5], column_bin[j5 + 1], column_bin[j5 + 2]);
    end

    // Delayed energy
    // The total of a tower that is not delayed is cleared by the synchronous
    // reset of its register, which takes no LUT, so the rows are summed a
    // cycle behind the totals.
    reg [11:0] delayed_total [0:5];
    reg [13:0] new_delayed_row [0:3];
    reg [13:0] delayed_row [0:3];
    reg [14:0] delayed_pair [0:3];
    reg [15:0] delayed_window [0:3];
    reg [7:0]  delayed_energy_bin [0:3];

    always @*
        for (j9 = 0; j9 < 4; j9 = j9 + 1)
            new_delayed_row[j9] = delayed_total[j9] + delayed_total[j9 + 1] + delayed_total[j9 + 2];

    always @(posedge clk) begin
        for (c9 = 0; c9 < 6; c9 = c9 + 1)
            delayed_total[c9] <= prev_delayed[c9][0] ? total[c9] : 12'd0;
        if (total_strobe_2)
            for (j9 = 0; j9 < 4; j9 = j9 + 1) begin
                delayed_row[j9]    <= new_delayed_row[j9];
                delayed_pair[j9]   <= delayed_row[j9] + new_delayed_row[j9];
                delayed_window[j9] <= delayed_pair[j9] + new_delayed_row[j9];
            end
        for (j9 = 0; j9 < 4; j9 = j9 + 1)
            delayed_energy_bin[j9] <= sum_bin(delayed_window[j9], shift_q[8]);
    end

    // Moment sums
    // M_k of a window is the sum of the per-tower m_k over its nine towers,
    // the same rows and pairs as the energies. |M_k| is at most
    // 9 x 4 x 128 x 1023, inside 24 bits signed.
    reg signed [21:0] row_moment_sum [0:3][0:2];
    reg signed [22:0] pair_moment [0:3][0:2];
    reg signed [23:0] window_moment [0:3][0:2];
    reg signed [21:0] new_row_moment [0:3][0:2];

    always @*
        for (j6 = 0; j6 < 4; j6 = j6 + 1)
            for (k5 = 0; k5 < 3; k5 = k5 + 1)
                new_row_moment[j6][k5] = moment[j6][k5] + moment[j6 + 1][k5] + moment[j6 + 2][k5];

    always @(posedge clk)
        if (moment_strobe)
            for (j6 = 0; j6 < 4; j6 = j6 + 1)
                for (k5 = 0; k5 < 3; k5 = k5 + 1) begin
                    row_moment_sum[j6][k5] <= new_row_moment[j6][k5];
                    pair_moment[j6][k5]    <= row_moment_sum[j6][k5] + new_row_moment[j6][k5];
                    window_moment[j6][k5]  <= pair_moment[j6][k5] + new_row_moment[j6][k5];
                end

    // Centre ratio
    reg [7:0] centre_bin [0:3];

    always @(posedge clk)
        if (ratio_strobe)
            for (j7 = 0; j7 < 4; j7 = j7 + 1)
                centre_bin[j7] <= ratio[j7 + 1] >> shift_q[4];

    // Ratio counts
    // The cut flags come a cycle ahead of the ratios, and the window counts
    // are registered here, so the lanes take them from flip-flops. The
    // delayed flags wait three cycles for the cut flags of their row.
    reg [5:0] delayed_wait [0:2];

    always @(posedge clk) begin
        delayed_wait[0] <= row_delayed;
        delayed_wait[1] <= delayed_wait[0];
        delayed_wait[2] <= delayed_wait[1];
    end

    // ratio_strobe of the next cycle
    wire pass_strobe = moment_strobe && !rst;

    wire [5:0]  row_late = row_pass & delayed_wait[2];
    wire [15:0] pass_counts, late_counts;

    window_count u_pass_count (.clk(clk), .strobe(pass_strobe), .flags(row_pass), .count(pass_counts));
    window_count u_late_count (.clk(clk), .strobe(pass_strobe), .flags(row_late), .count(late_counts));

    // Moment bins
    // The shifted bits of every pair of shifts, their ORs over the low and
    // high eight shifts and the clamp are kept as nets of their own, which
    // leaves three LUT levels to the window bus with the clamp in the last.
    // Otherwise the mapper builds the bits in four levels and puts the clamp,
    // the last off its carry chain, into the first of two more.
    wire [7:0] moment_bin [0:3][0:2];

    genvar mj, mk, mp;
    generate
        for (mj = 0; mj < 4; mj = mj + 1) begin : g_moment_window
            for (mk = 0; mk < 3; mk = mk + 1) begin : g_moment_bin
                // Each bin has its own copy of the shift, to keep the fan-out
                // of the configuration flops off the path.
                reg [15:0] pick;

                (* keep *)
                always @(posedge clk)
                    pick <= 16'd1 << shifts[4 * mk + 4 +: 4];

                wire [7:0] bits [0:7];

                for (mp = 0; mp < 8; mp = mp + 1) begin : g_pair
                    (* keep *)
                    wire [7:0] pair_bits = shifted_bits(window_moment[mj][mk], pick & (16'd3 << (2 * mp)));

                    assign bits[mp] = pair_bits;
                end

                (* keep *)
                wire [7:0] bits_low = bits[0] | bits[1] | bits[2] | bits[3];
                (* keep *)
                wire [7:0] bits_high = bits[4] | bits[5] | bits[6] | bits[7];
                (* keep *)
                wire clamp = {1'b0, window_moment[mj][mk][22:0]} >= {pick, 8'd0};

                assign moment_bin[mj][mk] = window_moment[mj][mk][23] ? 8'd0 : bits_low | bits_high | {8{clamp}};
            end
        end
    endgenerate

    // Binned windows
    // The last features are binned here and reach the lanes in the same
    // cycle, because at 120 MHz the hand-over needs no register of its own.
    reg [4*80-1:0] bus_vec;

    always @* begin
        bus_vec = {4*80{1'b0}};
        for (j8 = 0; j8 < 4; j8 = j8 + 1) begin
            bus_vec[80 * j8 +: 80] = {
                count_bin(late_counts[4 * j8 +: 4], shift_pick[9][3:0]),
                delayed_energy_bin[j8],
                max_bin[j8],
                delayed_bin[j8],
                count_bin(pass_counts[4 * j8 +: 4], shift_pick[5][3:0]),
                centre_bin[j8],
                moment_bin[j8][2],
                moment_bin[j8][1],
                moment_bin[j8][0],
                energy_bin[j8]
            };
        end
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
                .bus_rows(bus_rows),
                .bus_fn(fn_4),
                .bus_vec(bus_vec),
                .bus_cand(window_cand),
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
