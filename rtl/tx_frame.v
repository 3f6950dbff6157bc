// Output and readout lane frames: payload, whitening, CRC and frame timing.
// A delay line brings the fc == 17 strobe of each event to three cycles before
// nibble 0 of its frames is on tx_nib, where the flags and the start strobe are
// decided. Nibble 0 carries only the marker and three payload bits of each lane,
// so the result is taken as late as the cycle before nibble 0, from r_cands or
// from the result table, and the payload as sent is offered on pay_* together
// with nibble 0. Results may come at most 37 cycles before nibble 0 and flags at
// most 72 cycles before the decision. OUT_START is at least 4.
module tx_frame #(
    parameter OUT_START = 20
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [4:0]   fc,
    input  wire [9:0]   fn,
    input  wire         fvalid,
    input  wire [2:0]   slot,
    input  wire         r_valid,
    input  wire [9:0]   r_fn,
    input  wire         r_valid_ahead,
    input  wire [9:0]   r_fn_ahead,
    input  wire         r_bank,
    input  wire [303:0] r_cands,
    input  wire         ev_flag_valid,
    input  wire [9:0]   ev_flag_fn,
    input  wire         ev_data_err,
    input  wire         ev_timing_err,
    output reg          ro_next,
    input  wire [62:0]  ro_payload,
    input  wire         ro_marker,
    output reg  [23:0]  tx_nib,
    output reg          late_err,
    output reg          pay_valid,
    output reg  [9:0]   pay_fn,
    output wire [314:0] pay_payload,
    output wire         pay_data_err,
    output wire         pay_timing_err,
    output wire         pay_bank
);

    localparam DELAY = OUT_START - 3;
    localparam [9:0] LAST_EVENT = 10'd593;
    localparam [37:0] EMPTY = 38'h000000003F;

    function [7:0] crc_nibble(input [7:0] crc, input [3:0] nibble);
        integer i;
        begin
            crc_nibble = crc;
            for (i = 0; i < 4; i = i + 1)
                crc_nibble = {crc_nibble[6:0], 1'b0} ^
                             ((crc_nibble[7] ^ nibble[i]) ? 8'h07 : 8'h00);
        end
    endfunction

    // Frame start delay line
    // It ends one cycle before the load, where the frame is decided.
    wire       coming;
    wire [9:0] coming_fn;
    wire       coming_fvalid;

    generate
        if (DELAY < 1) begin : bad_delay
`ifndef SYNTHESIS
            initial begin
                $display("ERROR: %m: OUT_START must be at least 4");
                $finish;
            end
`endif
        end else begin : delay_line
            reg [12*DELAY-1:0] line;
            wire [11:0] entry = {fc == 5'd17, fn, fvalid};

            if (DELAY == 1) begin : single
                always @(posedge clk)
                    line <= rst ? 12'd0 : entry;
            end else begin : shift
                always @(posedge clk)
                    if (rst)
                        line <= {12*DELAY{1'b0}};
                    else
                        line <= {line[12*(DELAY-1)-1:0], entry};
            end

            assign coming = line[12*DELAY-1];
            assign coming_fn = line[12*DELAY-2 -: 10];
            assign coming_fvalid = line[12*(DELAY-1)];
        end
    endgenerate

    // Result table, one entry per event parity
    reg [1:0]   result_present;
    reg [9:0]   result_fn_even, result_fn_odd;
    reg [1:0]   result_bank;
    reg [303:0] result_cands_even, result_cands_odd;

    always @(posedge clk) begin
        if (rst)
            result_present <= 2'b00;
        else if (r_valid)
            result_present[r_fn[0]] <= 1'b1;
        if (r_valid)
            result_bank[r_fn[0]] <= r_bank;
        if (r_valid && !r_fn[0]) begin
            result_fn_even <= r_fn;
            result_cands_even <= r_cands;
        end
        if (r_valid && r_fn[0]) begin
            result_fn_odd <= r_fn;
            result_cands_odd <= r_cands;
        end
    end

    // Flag table
    reg [3:0] flag_present;
    (* ram_style = "logic" *)
    reg [9:0] flag_fn [0:3];
    reg [3:0] flag_data_err;
    reg [3:0] flag_timing_err;

    always @(posedge clk) begin
        if (rst)
            flag_present <= 4'd0;
        else if (ev_flag_valid)
            flag_present[ev_flag_fn[1:0]] <= 1'b1;
        if (ev_flag_valid) begin
            flag_fn[ev_flag_fn[1:0]] <= ev_flag_fn;
            flag_data_err[ev_flag_fn[1:0]] <= ev_data_err;
            flag_timing_err[ev_flag_fn[1:0]] <= ev_timing_err;
        end
    end

    // Frame counter
    // A frame that ends without a new start strobe is followed at once by a
    // frame of the next event number with the timing error set, so the lanes
    // never pause once they have started.
    reg       running;
    reg [4:0] nibble;
    reg [9:0] frame_fn;
    reg       load;
    reg       first;
    reg [9:0] load_fn;
    reg [9:0] following_fn;

    wire       load_next = coming || (running && !load && nibble == 5'd16);
    wire [9:0] next_fn = coming ? coming_fn : following_fn;

    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            nibble <= 5'd0;
            load <= 1'b0;
            first <= 1'b0;
        end else begin
            load <= load_next;
            first <= load;
            if (load) begin
                running <= 1'b1;
                nibble <= 5'd0;
            end else if (running) begin
                nibble <= nibble + 5'd1;
            end
        end
        if (load_next)
            load_fn <= next_fn;
        if (load) begin
            frame_fn <= load_fn;
            following_fn <= (load_fn == LAST_EVENT) ? 10'd0 : load_fn + 10'd1;
        end
    end

    // Flag decision
    // Taken three cycles before nibble 0 from the flag table, with a bypass
    // for flags written in that same cycle.
    wire flag_stored = flag_present[next_fn[1:0]] && flag_fn[next_fn[1:0]] == next_fn;
    wire flag_now = ev_flag_valid && ev_flag_fn == next_fn;
    wire flag_data_err_next = flag_now ? ev_data_err : flag_data_err[next_fn[1:0]];
    wire flag_timing_err_next = flag_now ? ev_timing_err : flag_timing_err[next_fn[1:0]];

    reg       data_err;
    reg       timing_base;
    reg [7:0] crossing;

    always @(posedge clk)
        if (load_next) begin
            data_err <= (flag_stored || flag_now) && flag_data_err_next;
            timing_base <= !(coming && coming_fvalid) || !(flag_stored || flag_now) ||
                           flag_timing_err_next;
            crossing <= {5'd0, slot} + {next_fn[5:0], 2'b00} + {next_fn[6:0], 1'b0};
        end

    // Result lookup
    // The table is looked up a cycle early for its contents after this
    // cycle's write, so that the cycle before nibble 0 only has to compare
    // r_fn and choose between r_cands and the stored entry.
    wire       parity = load_fn[0];
    wire       written = r_valid && r_fn[0] == parity;
    wire       stored_hit_next = written ? r_fn == load_fn :
                                 result_present[parity] &&
                                 (parity ? result_fn_odd : result_fn_even) == load_fn;
    wire       stored_bank_next = written ? r_bank : result_bank[parity];

    reg        frame_data_err;
    reg        frame_timing_base;
    reg [7:0]  frame_crossing;
    reg        stored_hit;
    reg        stored_send;
    reg        stored_bank;
    reg        marker;
    reg [62:0] readout_payload;
    reg        readout_marker;

    // The decision is copied at the load, because a start strobe in the load
    // cycle decides the next frame before this one has taken its result.
    always @(posedge clk)
        if (load) begin
            frame_data_err <= data_err;
            frame_timing_base <= timing_base;
            frame_crossing <= crossing;
            stored_hit <= stored_hit_next;
            stored_send <= stored_hit_next && !data_err && !timing_base;
            stored_bank <= stored_hit_next && stored_bank_next;
            marker <= load_fn == 10'd0;
            readout_payload <= ro_payload;
            readout_marker <= ro_marker;
        end

    // Payload assembly
    // Each result lane decides in the load cycle whether to take the result
    // from r_cands, from the ranking's r_valid and r_fn of the next cycle, so
    // that the cycle before nibble 0 only selects between r_cands and the
    // stored entry (run 9 seed 2 missed clk120 from the r_fn compare into
    // the nibble register beside the pins). Each lane has its own copy of the
    // event number, so that the compare does not drive all 304 candidate bits
    // through one net (run 7 seed 3).
    reg  [49:0] load_fn_lane;

    (* keep *)
    always @(posedge clk)
        if (load_next)
            load_fn_lane <= {5{next_fn}};

    // The take flags are cleared in reset through the synchronous reset of
    // their flip-flops, since r_valid_ahead is not gated by the ranking's reset.
    reg  [4:0]  take_lane;
    reg         take_now;

    always @(posedge clk)
        if (rst)
            take_now <= 1'b0;
        else
            take_now <= r_valid_ahead && r_fn_ahead == load_fn;

    genvar t;
    generate
        for (t = 0; t < 5; t = t + 1) begin : lane_take
            always @(posedge clk)
                if (rst)
                    take_lane[t] <= 1'b0;
                else
                    take_lane[t] <= r_valid_ahead && r_fn_ahead == load_fn_lane[10*t +: 10] &&
                                    !data_err && !timing_base;
        end
    endgenerate

    wire [303:0] stored_cands = !stored_send ? {8{EMPTY}} :
                                frame_fn[0] ? result_cands_odd : result_cands_even;
    wire [303:0] cands_next;

    generate
        for (t = 0; t < 304; t = t + 1) begin : cand_bit
            assign cands_next[t] = take_lane[(t + 11) / 63] ? r_cands[t] : stored_cands[t];
        end
    endgenerate
    wire         bank_next = take_now ? r_bank : stored_bank;
    wire         timing_err_next = frame_timing_base || !(stored_hit || take_now);
    wire [314:0] payload_next = {cands_next, bank_next, timing_err_next, frame_data_err,
                                 frame_crossing};

    reg [314:0] payload;

    wire late = r_valid && running && !first && r_fn == frame_fn;

    always @(posedge clk) begin
        if (rst) begin
            ro_next <= 1'b0;
            late_err <= 1'b0;
            pay_valid <= 1'b0;
        end else begin
            ro_next <= load;
            pay_valid <= first;
            if (late)
                late_err <= 1'b1;
        end
        if (first) begin
            payload <= payload_next;
            pay_fn <= frame_fn;
        end
    end

    assign pay_payload = payload;
    assign pay_data_err = payload[8];
    assign pay_timing_err = payload[9];
    assign pay_bank = payload[10];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && late)
            $display("ERROR: %m: results of event %0d arrived after its frame start at %0t",
                     r_fn, $time);
`endif

    // Whitening sequence
    // The register holds the state before the current nibble, and the CRC
    // nibbles take no steps. The frame of event 0 starts again from all ones
    // and the frame of event 593 from its own state (64 x 593 steps on). A
    // frame start that cuts the running frame comes from the force of the
    // event frame, which always starts event 593, so no whole frame is
    // whitened from where a cut one stopped. Reset also loads all ones, so
    // the frames sent before the first event 593 or 0 are whitened as if an
    // orbit had just begun.
    localparam [14:0] LAST_START = 15'h39D9;

    reg         restart_zero;
    reg         restart_last;

    always @(posedge clk)
        if (rst) begin
            restart_zero <= 1'b0;
            restart_last <= 1'b0;
        end else begin
            restart_zero <= load && load_fn == 10'd0;
            restart_last <= load && load_fn == LAST_EVENT;
        end

    reg  [14:0] whitening;
    wire [14:0] whitening_base = restart_zero ? 15'h7FFF :
                                 restart_last ? LAST_START : whitening;
    wire [3:0]  white = {whitening_base[11] ^ whitening_base[10],
                         whitening_base[12] ^ whitening_base[11],
                         whitening_base[13] ^ whitening_base[12],
                         whitening_base[14] ^ whitening_base[13]};

    wire [3:0]  white_run = {whitening[11] ^ whitening[10],
                             whitening[12] ^ whitening[11],
                             whitening[13] ^ whitening[12],
                             whitening[14] ^ whitening[13]};

    always @(posedge clk)
        if (rst)
            whitening <= 15'h7FFF;
        else if (running && nibble < 5'd16)
            whitening <= {whitening_base[10:0], white[0], white[1], white[2], white[3]};

    // Lane nibbles
    // Nibble 0 of the result lanes comes straight from payload_next. Its CRC
    // step is taken from tx_nib together with nibble 1, which keeps it off
    // the r_fn compare path. Nibbles 1 to 15 come from a shift register
    // loaded with the payload, because a 16:1 mux on the nibble count in
    // front of the CRC was the worst clk120 path after the whitening restart
    // in run 4.
    reg [47:0] crc;
    reg        second;

    always @(posedge clk)
        if (rst)
            second <= 1'b0;
        else
            second <= first;

    genvar q;
    generate
        for (q = 0; q < 6; q = q + 1) begin : lane
            wire [63:0] lane_line;
            wire [3:0]  opening;

            if (q == 5) begin : readout
                assign lane_line = {readout_payload, readout_marker};
                assign opening = lane_line[3:0];
            end else begin : result
                assign lane_line = {payload[63*q +: 63], marker};
                assign opening = {payload_next[63*q +: 3], marker};
            end

            // line_next is what lane_line holds from nibble 1 on
            wire [63:0] line_next;
            reg  [59:0] line_shift;

            if (q == 5) begin : readout_next
                assign line_next = lane_line;
            end else begin : result_next
                assign line_next = {payload_next[63*q +: 63], marker};
            end

            always @(posedge clk)
                if (first)
                    line_shift <= line_next[63:4];
                else
                    line_shift <= {4'd0, line_shift[59:4]};

            wire [3:0] plain = first ? opening : line_shift[3:0];
            // Line bit 0 goes out plain in nibble 0, so its whitening bit is
            // taken from the running state, which keeps the restart off it.
            wire [3:0] coded = plain ^ {white[3:1], white_run[0] && !first};
            // The CRC steps only after nibble 0, when plain is the shift
            // register and the whitening needs no restart, so its input is
            // taken from those alone and not through the nibble-0 mux (run 6
            // seed 1 missed clk120 from the result compare into the CRC).
            wire [3:0] coded_shift = line_shift[3:0] ^ white_run;
            wire [7:0] crc_start = second ? crc_nibble(8'hFF, tx_nib[4*q +: 4]) : crc[8*q +: 8];

            always @(posedge clk) begin
                if (rst || !running)
                    tx_nib[4*q +: 4] <= 4'd0;
                else if (nibble < 5'd16)
                    tx_nib[4*q +: 4] <= coded;
                else if (nibble == 5'd16)
                    tx_nib[4*q +: 4] <= {crc[8*q + 4], crc[8*q + 5], crc[8*q + 6], crc[8*q + 7]};
                else
                    tx_nib[4*q +: 4] <= {crc[8*q + 0], crc[8*q + 1], crc[8*q + 2], crc[8*q + 3]};

                if (running && !first && nibble < 5'd16)
                    crc[8*q +: 8] <= crc_nibble(crc_start, coded_shift);
            end
        end
    endgenerate

endmodule
