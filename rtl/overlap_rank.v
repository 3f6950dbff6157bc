// Overlap removal and ranking of the 40 scored windows of an event.
// The six scorer streams follow the fixed entry schedule, so every window has
// a known scorer and a known phase within the event. We compare the ranking
// keys of each of the 288 overlapping pairs in the cycle the later of its two
// windows arrives, then find the survivors, the winner of each of the 8
// blocks, and rank the winners by key with 28 comparators. The event opens
// when scorer 0 delivers window 4 and closes 10 cycles later, so r_valid
// follows the last window (phase 10 on the scorer ports) by exactly 5 cycles.
module overlap_rank (
    input  wire         clk,
    input  wire         rst,
    input  wire [5:0]   s_valid,
    input  wire [95:0]  s_score,
    input  wire [95:0]  s_key,
    input  wire [47:0]  s_score2,
    input  wire [35:0]  s_win,
    input  wire [5:0]   s_cand,
    input  wire [47:0]  s_ebin,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [59:0]  s_fn,
    input  wire [5:0]   s_bank,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg          r_valid,
    output reg  [9:0]   r_fn,
    output wire         r_valid_ahead,
    output wire [9:0]   r_fn_ahead,
    output reg          r_bank,
    output reg  [303:0] r_cands,
    output reg          r_sched_err
);

    // Phases count from entry cycle 6, so the entries at cycles 6, 7, 8 and
    // 13 to 16 arrive in phases 0 to 2 and 7 to 10.
    localparam [3:0] LAST_PHASE = 4'd10;

    // Window of scorer s at position k of its entry order, 63 for none
    function integer order_window(input integer s, input integer k);
        begin
            if (s < 4)
                order_window = (s == 3 && k == 0) ? 63 :
                               4 * ((k < 3) ? k + 1 : k + 3) + s;
            else if (s == 4)
                case (k)
                    0: order_window = 0;
                    1: order_window = 1;
                    2: order_window = 7;
                    3: order_window = 16;
                    4: order_window = 17;
                    5: order_window = 20;
                    default: order_window = 21;
                endcase
            else
                case (k)
                    0: order_window = 63;
                    1: order_window = 2;
                    2: order_window = 3;
                    3: order_window = 18;
                    4: order_window = 19;
                    5: order_window = 22;
                    default: order_window = 23;
                endcase
        end
    endfunction

    function integer window_scorer(input integer w);
        case (w)
            0, 1, 7, 16, 17, 20, 21: window_scorer = 4;
            2, 3, 18, 19, 22, 23:    window_scorer = 5;
            default:                 window_scorer = w % 4;
        endcase
    endfunction

    function integer window_phase(input integer w);
        case (w)
            0:           window_phase = 0;
            1, 2:        window_phase = 1;
            3, 7:        window_phase = 2;
            16, 18:      window_phase = 7;
            17, 19:      window_phase = 8;
            20, 22:      window_phase = 9;
            21, 23:      window_phase = 10;
            default:     window_phase = (w / 4 <= 3) ? w / 4 - 1 : w / 4 + 1;
        endcase
    endfunction

    function overlapping(input integer a, input integer b);
        integer di, dj;
        begin
            di = a / 4 - b / 4;
            dj = a % 4 - b % 4;
            overlapping = a != b && di >= -2 && di <= 2 && dj >= -2 && dj <= 2;
        end
    endfunction

    function integer window_block(input integer w);
        window_block = 2 * (w / 4 / 3) + (w % 4) / 3;
    endfunction

    function [39:0] block_members(input integer blk);
        integer w;
        begin
            block_members = 40'd0;
            for (w = 0; w < 40; w = w + 1)
                if (window_block(w) == blk)
                    block_members[w] = 1'b1;
        end
    endfunction

    localparam [319:0] BLOCK_MASK = {block_members(7), block_members(6), block_members(5),
                                     block_members(4), block_members(3), block_members(2),
                                     block_members(1), block_members(0)};

    function [39:0] phase_members(input integer phase);
        integer w;
        begin
            phase_members = 40'd0;
            for (w = 0; w < 40; w = w + 1)
                if (window_phase(w) == phase)
                    phase_members[w] = 1'b1;
        end
    endfunction

    localparam [39:0] LAST_MASK = phase_members({28'd0, LAST_PHASE});

    // Input registers
    reg [5:0]  in_valid;
    reg [95:0] in_score;
    reg [95:0] in_key;
    reg [47:0] in_score2;
    reg [35:0] in_win;
    reg [5:0]  in_cand;
    reg [47:0] in_ebin;
    reg [9:0]  in_fn;
    reg        in_bank;
    reg        in_start;

    wire       start_next = s_valid[0] && s_win[5:0] == 6'd4;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 6'd0;
            in_start <= 1'b0;
        end else begin
            in_valid <= s_valid;
            in_start <= start_next;
        end
        in_score <= s_score;
        in_key <= s_key;
        in_score2 <= s_score2;
        in_win <= s_win;
        in_cand <= s_cand;
        in_ebin <= s_ebin;
        in_fn <= s_fn[9:0];
        in_bank <= s_bank[0];
    end

    // Event phase
    // The event is framed by the schedule rather than by a count of 40
    // windows, so a lost window leaves an empty slot and raises r_sched_err
    // instead of holding the event open into the next one. Event number and
    // bank are taken from scorer 0.
    reg       active;
    reg [3:0] count;
    reg [9:0] event_fn;
    reg       event_bank;

    wire       start = in_start;
    wire [3:0] phase = start ? 4'd0 : count;
    wire [3:0] count_next = start ? 4'd1 : active ? count + 4'd1 : count;
    wire       live = start || active;
    wire       close = live && phase == LAST_PHASE;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            count <= 4'd0;
        end else if (start) begin
            active <= 1'b1;
            count <= 4'd1;
        end else if (active) begin
            active <= count != LAST_PHASE;
            count <= count + 4'd1;
        end
        if (start) begin
            event_fn <= in_fn;
            event_bank <= in_bank;
        end
    end

    // Phase enables
    // Bit p is set in the cycle of phase p, decoded a cycle ahead from the
    // next state of the count. Decoded in place, the count drove every slot
    // and compare enable of the unit through two LUTs and 5.6 ns of routing
    // out of context.
    reg [LAST_PHASE:0] phase_enable;

    always @(posedge clk)
        phase_enable[0] <= !rst && start_next;

    genvar e;
    generate
        for (e = 1; e <= LAST_PHASE; e = e + 1) begin : enable
            localparam [3:0] BEFORE = e - 1;

            always @(posedge clk)
                phase_enable[e] <= !rst && !start_next && (start ? e == 1 : active && count == BEFORE);
        end
    endgenerate

    // Schedule check
    wire [5:0] stream_err;

    genvar g, p;
    generate
        for (g = 0; g < 6; g = g + 1) begin : stream
            wire [65:0] expected;

            for (p = 0; p <= LAST_PHASE; p = p + 1) begin : entry
                localparam integer WINDOW = (p < 3) ? order_window(g, p) :
                                            (p >= 7) ? order_window(g, p - 4) : 63;
                assign expected[6*p +: 6] = WINDOW[5:0];
            end

            // The window of the next cycle's phase is looked up a cycle
            // ahead, and only a start selects phase 0 in place. From the
            // count through the lookup and compare took ten LUT levels.
            reg  [5:0] expected_held;

            always @(posedge clk)
                expected_held <= (count_next > LAST_PHASE) ? 6'd63 : expected[6*count_next +: 6];

            wire [5:0] window_expected = start ? expected[5:0] : expected_held;
            assign stream_err[g] = live && (in_valid[g] != (window_expected != 6'd63) ||
                                            (in_valid[g] && in_win[6*g +: 6] != window_expected));
        end
    endgenerate

    // Window slots and pair compares
    reg [39:0]   slot_cand;
    reg [639:0]  slot_key;
    reg [639:0]  slot_score;
    reg [319:0]  slot_score2;
    reg [319:0]  slot_ebin;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1599:0] beats;
    wire [1599:0] unbeaten;
    wire [39:0]   cand_now;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [39:0]   survive_next;
    wire [39:0]   early_next;
    wire [39:0]   last_leader;
    reg  [39:0]   early_leader;

    genvar w, v;
    generate
        for (w = 0; w < 40; w = w + 1) begin : window
            localparam SOURCE = window_scorer(w);
            localparam integer PHASE = window_phase(w);
            wire [39:0] term;

            assign cand_now[w] = LAST_MASK[w] ? in_valid[SOURCE] && in_cand[SOURCE] : slot_cand[w];

            always @(posedge clk)
                if (phase_enable[PHASE]) begin
                    slot_cand[w] <= in_valid[SOURCE] && in_cand[SOURCE];
                    slot_key[16*w +: 16] <= in_key[16*SOURCE +: 16];
                    slot_score[16*w +: 16] <= in_score[16*SOURCE +: 16];
                    slot_score2[8*w +: 8] <= in_score2[8*SOURCE +: 8];
                    slot_ebin[8*w +: 8] <= in_ebin[8*SOURCE +: 8];
                end

            for (v = 0; v < 40; v = v + 1) begin : pair
                if (w < v && overlapping(w, v)) begin : compare
                    localparam SOURCE_V = window_scorer(v);
                    localparam integer PHASE_V = window_phase(v);
                    localparam integer LATER = (PHASE > PHASE_V) ? PHASE : PHASE_V;

                    // The earlier window is read from its slot, a window
                    // arriving in this cycle from the input register.
                    wire [15:0] key_w = (PHASE < PHASE_V) ? slot_key[16*w +: 16]
                                                          : in_key[16*SOURCE +: 16];
                    wire [15:0] key_v = (PHASE_V < PHASE) ? slot_key[16*v +: 16]
                                                          : in_key[16*SOURCE_V +: 16];
                    reg w_beats_v;

                    // Signed compare as unsigned with the sign bits inverted,
                    // which leaves the carry chain without a sign fix-up.
                    wire w_beats_v_next = {~key_w[15], key_w[14:0]} >= {~key_v[15], key_v[14:0]};

                    always @(posedge clk)
                        if (phase_enable[LATER])
                            w_beats_v <= w_beats_v_next;

                    assign beats[40*w + v] = w_beats_v;

                    // For block mates that include a last-phase window we
                    // also register whether each is a candidate that the
                    // other does not outrank, so that the block leader in
                    // the next cycle is a plain AND.
                    if (LATER[3:0] == LAST_PHASE && window_block(w) == window_block(v)) begin : last
                        reg w_unbeaten, v_unbeaten;

                        always @(posedge clk) begin
                            w_unbeaten <= cand_now[w] && (!cand_now[v] || w_beats_v_next);
                            v_unbeaten <= cand_now[v] && (!cand_now[w] || !w_beats_v_next);
                        end

                        assign unbeaten[40*w + v] = w_unbeaten;
                        assign unbeaten[40*v + w] = v_unbeaten;
                    end else begin : early
                        assign unbeaten[40*w + v] = 1'b1;
                        assign unbeaten[40*v + w] = 1'b1;
                    end
                end else if (w < v) begin : none
                    assign beats[40*w + v] = 1'b0;
                    assign unbeaten[40*w + v] = 1'b1;
                    assign unbeaten[40*v + w] = 1'b1;
                end else if (w == v) begin : self
                    assign beats[40*w + v] = 1'b0;
                    assign unbeaten[40*w + v] = 1'b1;
                end else begin : mirror
                    assign beats[40*w + v] = 1'b0;
                end

                if (overlapping(w, v)) begin : rival
                    if (w < v) begin : lower
                        assign term[v] = !slot_cand[v] || beats[40*w + v];
                    end else begin : higher
                        assign term[v] = !slot_cand[v] || !beats[40*v + w];
                    end
                end else begin : apart
                    assign term[v] = 1'b1;
                end
            end

            wire [39:0] mates = BLOCK_MASK[40*window_block(w) +: 40];

            assign survive_next[w] = slot_cand[w] && &term;

            // Windows of the last phase are ranked within their block a cycle
            // after the others, whose leader is kept in early_leader.
            if (LAST_MASK[w]) begin : last
                assign early_next[w] = 1'b0;
                assign last_leader[w] = slot_cand[w] && &(unbeaten[40*w +: 40] | ~mates);
            end else begin : early
                assign early_next[w] = slot_cand[w] && &(term | ~(mates & ~LAST_MASK));
                assign last_leader[w] = 1'b0;
            end
        end
    endgenerate

    reg       stage2_valid;
    reg [9:0] stage2_fn;
    reg       stage2_bank;
    reg       sched_fault;

    always @(posedge clk) begin
        if (rst) begin
            stage2_valid <= 1'b0;
            sched_fault <= 1'b0;
            r_sched_err <= 1'b0;
        end else begin
            stage2_valid <= close;
            sched_fault <= |stream_err;
            if (sched_fault)
                r_sched_err <= 1'b1;
        end
        stage2_fn <= event_fn;
        stage2_bank <= event_bank;
    end

    // Survivors and block leaders
    // The leader of a block beats every other candidate of its block, so it
    // is the only window that can survive there, and a block has a winner
    // (found) when any of its windows survives. The leader's key and index are
    // selected here, one stage before we know whether it survives, to keep
    // the key multiplexer and the rank compares in separate stages. The
    // first score, second score field and energy bin only go to the output,
    // so they follow a stage later from a registered one-hot leader, which
    // keeps the rank compares' registers few and close together.
    //
    // The early leader of every block is found in the cycle that the last
    // windows arrive, so its key multiplexer is selected from a register.
    // A window of the last phase replaces it when it beats the whole block.
    // The key is held with its sign bit inverted, so that the rank compares
    // are unsigned and start straight from the registers.
    reg [23:0]  found_next;
    reg [23:0]  found_row;
    reg [39:0]  leader;
    reg [39:0]  leader_next;
    reg [175:0] leader_record;
    reg [175:0] record_next;
    reg [175:0] early_record;
    reg [175:0] last_record;
    reg [7:0]   last_found;
    reg [5:0]   index;
    reg         stage3_valid;
    reg [9:0]   stage3_fn;
    reg         stage3_bank;
    integer a, b;

    always @* begin
        early_record = 176'd0;
        last_record = 176'd0;
        last_found = 8'd0;
        index = 6'd0;
        for (a = 0; a < 40; a = a + 1) begin
            index = a[5:0];
            if (last_leader[a]) begin
                last_found[window_block(a)] = 1'b1;
                last_record[22*window_block(a) +: 22] = last_record[22*window_block(a) +: 22] |
                    {~index, ~slot_key[16*a + 15], slot_key[16*a +: 15]};
            end
            if (!LAST_MASK[a] && early_leader[a])
                early_record[22*window_block(a) +: 22] = early_record[22*window_block(a) +: 22] |
                    {~index, ~slot_key[16*a + 15], slot_key[16*a +: 15]};
        end
        for (b = 0; b < 8; b = b + 1)
            record_next[22*b +: 22] = last_found[b] ? last_record[22*b +: 22]
                                                    : early_record[22*b +: 22];
        for (a = 0; a < 40; a = a + 1)
            leader_next[a] = LAST_MASK[a] ? last_leader[a] : early_leader[a] && !last_found[window_block(a)];

        found_next = 24'd0;
        for (a = 0; a < 40; a = a + 1)
            if (survive_next[a])
                found_next[3*window_block(a) + (a / 4) % 3] = 1'b1;
    end

    always @(posedge clk) begin
        early_leader <= early_next;
        if (rst)
            stage3_valid <= 1'b0;
        else
            stage3_valid <= stage2_valid;
        found_row <= found_next;
        leader <= leader_next;
        leader_record <= record_next;
        stage3_fn <= stage2_fn;
        stage3_bank <= stage2_bank;
    end

    // Leader fields for the output
    reg [255:0] payload;

    always @* begin
        payload = 256'd0;
        for (a = 0; a < 40; a = a + 1)
            if (leader[a])
                payload[32*window_block(a) +: 32] = payload[32*window_block(a) +: 32] |
                    {slot_score2[8*a +: 8], slot_score[16*a +: 16], slot_ebin[8*a +: 8]};
    end

    // Count of blocks ahead
    // Each block's count is split into a binary count over its first four
    // comparisons and a one-hot count over its last three, so that the slot
    // select in the next stage is an AND-OR of two LUT levels.
    function [2:0] count_four(input [3:0] bits);
        reg sum_low, sum_high;
        begin
            sum_low = bits[0] ^ bits[1];
            sum_high = bits[2] ^ bits[3];
            count_four[0] = sum_low ^ sum_high;
            count_four[1] = (bits[0] & bits[1]) ^ (bits[2] & bits[3]) ^ (sum_low & sum_high);
            count_four[2] = &bits;
        end
    endfunction

    function [3:0] ones_three(input [2:0] bits);
        ones_three = {&bits, ~^bits & |bits, ^bits & ~&bits, ~|bits};
    endfunction

    // Block winners, rank compares and counts
    // Block a is ahead of block b (a < b) with a winner against none, or on
    // a higher key, then a lower window index. Equal keys occur only
    // between empty blocks and fall back to block order, so the ranks are
    // always distinct. The found bit leads the key and index, so one carry
    // chain decides whether a block is ahead, and the counts take one LUT
    // after it. Found is ORed here from the survivors of each block row,
    // which are registered in the stage before, so it enters the chain
    // through one LUT while the carry runs up from the key. Joined after the
    // chain, found left three LUT levels between the chain and the counts,
    // and registered whole, it made the survivors' OR too deep for the stage
    // before. Both missed 160 MHz out of context once the compares carried
    // the key.
    // The keep attributes hold the block-found ORs, the compare results,
    // the slot select terms and selects and the first level of the slot
    // multiplexers as their own nets. Without them the mapper folds these
    // into deeper shared logic, one or two LUT levels more on the paths into
    // the counts and r_cands.
    (* keep *)
    reg [7:0]   found;
    (* keep *)
    reg [63:0]  record_ahead;
    reg [303:0] winner;
    reg [6:0]   behind;
    reg [23:0]  low_next;
    reg [31:0]  high_next;
    reg [23:0]  count_low [0:3];
    reg [31:0]  count_high;
    reg         stage4_valid;
    reg [9:0]   stage4_fn;
    reg         stage4_bank;
    reg [22:0]  key_a, key_b;

    always @* begin
        for (a = 0; a < 8; a = a + 1)
            found[a] = |found_row[3*a +: 3];

        record_ahead = 64'd0;
        key_a = 23'd0;
        key_b = 23'd0;
        for (a = 0; a < 8; a = a + 1)
            for (b = a + 1; b < 8; b = b + 1) begin
                key_a = {found[a], leader_record[22*a +: 16], leader_record[22*a + 16 +: 6]};
                key_b = {found[b], leader_record[22*b +: 16], leader_record[22*b + 16 +: 6]};
                record_ahead[8*a + b] = key_a >= key_b;
            end

        behind = 7'd0;
        for (a = 0; a < 8; a = a + 1) begin
            for (b = 0; b < 8; b = b + 1)
                if (b < a)
                    behind[b] = record_ahead[8*b + a];
                else if (b > a)
                    behind[b - 1] = !record_ahead[8*a + b];
            // A block without a winner gets no high count bit, so it
            // selects no slot.
            low_next[3*a +: 3] = count_four(behind[3:0]);
            high_next[4*a +: 4] = {4{found[a]}} & ones_three(behind[6:4]);
        end
    end

    always @(posedge clk) begin
        if (rst)
            stage4_valid <= 1'b0;
        else
            stage4_valid <= stage3_valid;
        for (a = 0; a < 8; a = a + 1)
            winner[38*a +: 38] <= {leader_record[22*a + 16 +: 6], payload[32*a +: 32]};
        count_high <= high_next;
        stage4_fn <= stage3_fn;
        stage4_bank <= stage3_bank;
    end

    // Rank order
    // Block a goes to slot b when its high count is j and its low count is
    // b - j. Each such term is one LUT and is kept, so the select is an OR of
    // at most four terms in the next level rather than three levels deep.
    // Every j has its own copy of the low counts, because the mapper would
    // otherwise decode each low count once for all j, one more LUT level.
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : low_copy
            (* keep *)
            always @(posedge clk)
                count_low[copy] <= low_next;
        end
    endgenerate

    (* keep *)
    reg [255:0] select_term;
    (* keep *)
    reg [63:0]  select;
    (* keep *)
    reg [1215:0] pair_record;
    reg [303:0] ranked;
    reg [37:0]  record;
    integer     j, k;

    always @* begin
        select_term = 256'd0;
        select = 64'd0;
        for (a = 0; a < 8; a = a + 1)
            for (b = 0; b < 8; b = b + 1) begin
                for (j = 0; j < 4; j = j + 1) begin
                    k = b - j;
                    if (k >= 0 && k <= 4)
                        select_term[32*b + 4*a + j] = count_high[4*a + j] && count_low[j][3*a +: 3] == k[2:0];
                end
                select[8*b + a] = |select_term[32*b + 4*a +: 4];
            end

        ranked = 304'd0;
        for (b = 0; b < 8; b = b + 1) begin
            record = 38'd0;
            for (j = 0; j < 4; j = j + 1) begin
                pair_record[38*(4*b + j) +: 38] =
                    ({38{select[8*b + 2*j]}} & winner[76*j +: 38]) |
                    ({38{select[8*b + 2*j + 1]}} & winner[76*j + 38 +: 38]);
                record = record | pair_record[38*(4*b + j) +: 38];
            end
            ranked[38*b +: 38] = {record[31:24], record[7:0], record[23:8], ~record[37:32]};
        end
    end

    // r_valid and r_fn of the next cycle, for the output framing's compare
    // The valid is not gated by reset. The framing clears its take flags
    // with its own reset copy, which asserts and releases with ours, so the
    // reset copy stays off the compare that crosses the die.
    assign r_valid_ahead = stage4_valid;
    assign r_fn_ahead = stage4_fn;

    always @(posedge clk) begin
        if (rst) begin
            r_valid <= 1'b0;
            r_fn <= 10'd0;
            r_bank <= 1'b0;
            r_cands <= {8{38'h000000003F}};
        end else begin
            r_valid <= stage4_valid;
            if (stage4_valid) begin
                r_fn <= stage4_fn;
                r_bank <= stage4_bank;
                r_cands <= ranked;
            end
        end
    end

endmodule
