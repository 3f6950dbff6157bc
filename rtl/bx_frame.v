// Crossing counter and event frame in clk120.
// The crossing phase follows bx_sync, the crossing counter is set by the first
// BC0 after a reset or RESYNC and then only checked, except that three
// mismatching BC0s one orbit apart at one count are adopted. The event frame
// (fc, fn) is forced to the start of event 0 once per orbit at the cycle
// derived from the slot and RX_DELAY + P_RX, and is valid once it has been
// forced since the last change of alignment. A new RX_DELAY drops the frame at
// the end of an event and lets the next force start it again at its new place.
module bx_frame #(
    parameter P_RX = 0
) (
    input  wire         clk120,
    input  wire         rst,

    input  wire         bx_sync,
    input  wire [4:0]   ga_pins,
    input  wire [15:0]  rx_delay,

    input  wire         bc0,
    input  wire [11:0]  cmd_bx,
    input  wire         resync,

    output reg  [1:0]   bx_phase,
    output reg  [11:0]  bx,
    output reg  [2:0]   slot,
    output reg  [4:0]   fc,
    output wire [4:0]   fc_link,
    output wire [4:0]   fc_payload,
    output reg  [9:0]   fn,
    output reg          fn_zero,
    output reg          frame_zero,
    output reg          frame_last,
    output reg          fvalid,
    output reg          synced,
    output wire         timing_err,
    output reg          bc0_mismatch,
    output reg  [15:0]  bc0_errors
);

    localparam [11:0] ORBIT        = 12'd3564;
    localparam [13:0] ORBIT_CYCLES = 14'd10692;
    localparam [16:0] REDUCE_BASE  = 17'd10692 - 17'd21 + P_RX;
    localparam [16:0] BEFORE_BASE  = REDUCE_BASE - 17'd1;

    // geographic address
    wire [4:0] ga;

    genvar i;
    generate
        for (i = 0; i < 5; i = i + 1) begin : g_ga_sync
            sync_bit u_sync (.clk(clk120), .rst(rst), .d(ga_pins[i]), .q(ga[i]));
        end
    endgenerate

    function [2:0] slot_of(input [4:0] address);
        reg [4:0] rest;
        begin
            rest = address;
            if (rest >= 5'd24) rest = rest - 5'd24;
            if (rest >= 5'd12) rest = rest - 5'd12;
            if (rest >= 5'd6)  rest = rest - 5'd6;
            slot_of = rest[2:0];
        end
    endfunction

    // The start values of the target reduction are registered beside the
    // slot, so that the load of reduce is one carry chain from flip-flops.
    reg [16:0] base_reduce;
    reg [16:0] base_before;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            slot <= 3'd0;
            base_reduce <= REDUCE_BASE;
            base_before <= BEFORE_BASE;
        end else begin
            slot <= slot_of(ga);
            base_reduce <= {13'd0, slot_of(ga), 1'b0} + {14'd0, slot_of(ga)} + REDUCE_BASE;
            base_before <= {13'd0, slot_of(ga), 1'b0} + {14'd0, slot_of(ga)} + BEFORE_BASE;
        end
    end

    // crossing phase
    reg phase_ok;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            bx_phase <= 2'd0;
            phase_ok <= 1'b0;
        end else begin
            if (bx_sync)
                bx_phase <= 2'd1;
            else
                bx_phase <= (bx_phase == 2'd2) ? 2'd0 : bx_phase + 2'd1;
            if (bx_sync != (bx_phase == 2'd0))
                phase_ok <= 1'b0;
            else if (bx_sync)
                phase_ok <= 1'b1;
        end
    end

    wire crossing_end = (bx_phase == 2'd2);

    // BC0 check
    wire [12:0] bc0_diff = {1'b0, bx} - {1'b0, cmd_bx};
    wire [11:0] bc0_count = bc0_diff[12] ? bc0_diff[11:0] + ORBIT : bc0_diff[11:0];

    reg [11:0] orbit_timer;
    reg [11:0] streak_bx;
    reg [1:0]  streak;
    reg        resync_pending;
    reg        adopt;
    reg        adopt_step;
    reg [11:0] adopt_count;
    reg [2:0]  settle;

    wire streak_next = (streak != 2'd0) && (cmd_bx == streak_bx) && (orbit_timer == ORBIT);

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            orbit_timer    <= 12'd0;
            streak_bx      <= 12'd0;
            streak         <= 2'd0;
            resync_pending <= 1'b0;
            adopt          <= 1'b0;
            adopt_step     <= 1'b0;
            adopt_count    <= 12'd0;
            synced         <= 1'b0;
            bc0_mismatch   <= 1'b0;
            bc0_errors     <= 16'd0;
        end else begin
            adopt <= 1'b0;
            if (crossing_end && orbit_timer != 12'hFFF)
                orbit_timer <= orbit_timer + 12'd1;
            if (resync) begin
                resync_pending <= 1'b1;
                bc0_mismatch   <= 1'b0;
            end

            if (bc0) begin
                orbit_timer <= crossing_end ? 12'd1 : 12'd0;
                adopt_count <= bc0_count;
                adopt_step  <= (bx_phase != 2'd0);
                if (!synced || resync_pending) begin
                    adopt  <= 1'b1;
                    streak <= 2'd0;
                end else if (cmd_bx == 12'd0) begin
                    streak <= 2'd0;
                end else begin
                    bc0_mismatch <= 1'b1;
                    if (bc0_errors != 16'hFFFF)
                        bc0_errors <= bc0_errors + 16'd1;
                    streak_bx <= cmd_bx;
                    if (!streak_next)
                        streak <= 2'd1;
                    else if (streak == 2'd2) begin
                        streak <= 2'd0;
                        adopt  <= 1'b1;
                    end else
                        streak <= streak + 2'd1;
                end
            end

            if (adopt) begin
                synced         <= 1'b1;
                resync_pending <= 1'b0;
            end
            if (!phase_ok)
                synced <= 1'b0;
        end
    end

    // crossing counter
    // The adopted count is applied one cycle after the BC0 pulse, so it is
    // advanced by the crossing boundary that falls in between, if any.
    always @(posedge clk120 or posedge rst) begin
        if (rst)
            bx <= 12'd0;
        else if (adopt)
            bx <= adopt_step ? ((adopt_count == ORBIT - 12'd1) ? 12'd0 : adopt_count + 12'd1)
                             : adopt_count;
        else if (crossing_end)
            bx <= (bx == ORBIT - 12'd1) ? 12'd0 : bx + 12'd1;
    end

    // frame start position
    // The target is the orbit cycle four before the first nibble of event 0,
    // reduced modulo the orbit by repeated subtraction because it changes
    // only with RX_DELAY and the slot.
    reg [16:0] reduce;
    reg [16:0] reduce_before;
    reg [13:0] target;
    reg [13:0] target_before;
    reg        target_ready;
    reg        reduce_busy;

    // A changed target is taken only at fc 16 and drops the frame there, so
    // that the frame stops being valid between two events. Dropped at any
    // other cycle, or moved by the force while valid, an event would be cut
    // after some of its windows had entered the scorers.
    wire reduced     = reduce_busy && reduce < {3'd0, ORBIT_CYCLES};
    wire target_move = reduced && target_ready && reduce[13:0] != target;
    wire target_take = reduced && (!target_move || fc == 5'd16);

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            reduce       <= 17'd0;
            reduce_before <= 17'h1FFFF;
            target       <= 14'd0;
            target_before <= 14'h3FFF;
            target_ready <= 1'b0;
            reduce_busy  <= 1'b0;
        end else if (!reduce_busy) begin
            reduce      <= base_reduce + {1'b0, rx_delay};
            reduce_before <= base_before + {1'b0, rx_delay};
            reduce_busy <= 1'b1;
        end else if (!reduced) begin
            reduce <= reduce - {3'd0, ORBIT_CYCLES};
            reduce_before <= reduce_before - {3'd0, ORBIT_CYCLES};
        end else if (target_take) begin
            reduce_busy  <= 1'b0;
            target       <= reduce[13:0];
            target_before <= reduce_before[13:0];
            target_ready <= 1'b1;
        end
    end

    // event frame
    // The force is decided a cycle ahead, so that fc, fn, aligned and
    // frame_last take it from a flip-flop instead of a 14-bit compare. It can
    // only fire once the settle count runs out, and then the position has
    // stepped by one since the last cycle, so the registered position is
    // compared with the cycle before the target (all ones for target 0, which
    // the position never reaches) and target 0 is matched at crossing 0.
    reg [13:0] position;
    reg        frame_force;

    (* keep *) reg [4:0] link_fc;
    (* keep *) reg [4:0] payload_fc;

    assign fc_link    = link_fc;
    assign fc_payload = payload_fc;
    reg        aligned;

    wire settle_done_next = !adopt && phase_ok && settle <= 3'd1;
    wire crossing_zero = bx == 12'd0 && bx_phase == 2'd0;
    wire target_hit = position == target_before || (&target_before && crossing_zero);
    wire reduce_hit = position == reduce_before[13:0] || (&reduce_before[13:0] && crossing_zero);
    wire target_hit_next = target_take ? reduce_hit : target_hit;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            position <= 14'd0;
            frame_force <= 1'b0;
            settle   <= 3'd7;
            aligned  <= 1'b0;
            fc       <= 5'd0;
            link_fc  <= 5'd0;
            payload_fc <= 5'd0;
            fn       <= 10'd0;
            fn_zero  <= 1'b1;
            frame_zero <= 1'b1;
            frame_last <= 1'b0;
            fvalid   <= 1'b0;
        end else begin
            position <= {bx, 1'b0} + {2'd0, bx} + {12'd0, bx_phase};
            frame_force <= (target_ready || target_take) && settle_done_next && target_hit_next;

            if (adopt || !phase_ok)
                settle <= 3'd7;
            else if (settle != 3'd0)
                settle <= settle - 3'd1;

            // frame_zero marks nibble 0 of event 0 from a register, because
            // the payload path's whitening restart fans out to every lane.
            frame_zero <= fc == 5'd17 && fn == 10'd593;

            // frame_last is fc == 17 from a register, for the payload path's
            // flag stage on the other side of the die
            frame_last <= fc == 5'd16 && !frame_force;

            // We force the frame into nibble 16 of the last event, because the
            // skew buffers are read two nibbles ahead of fc. Forced straight to
            // nibble 0, the first event 0 read nibbles 0 and 1 from the old
            // frame's addresses and missed fvalid on nibble 0, yet went out
            // without an error flag.
            if (frame_force) begin
                fc <= 5'd16;
                fn <= 10'd593;
            end else if (fc == 5'd17) begin
                fc <= 5'd0;
                fn <= (fn == 10'd593) ? 10'd0 : fn + 10'd1;
            end else begin
                fc <= fc + 5'd1;
            end

            // fn_zero is fn == 0 from a register, because the link's event 0
            // flags sit across the die from fn.
            if (frame_force)
                fn_zero <= 1'b0;
            else if (fc == 5'd17)
                fn_zero <= fn == 10'd593;

            // The link and the payload path decode fc + 2 alike, and
            // synthesis shared that decode across the die unless each unit
            // reads a copy of its own.
            if (frame_force) begin
                link_fc    <= 5'd16;
                payload_fc <= 5'd16;
            end else if (fc == 5'd17) begin
                link_fc    <= 5'd0;
                payload_fc <= 5'd0;
            end else begin
                link_fc    <= fc + 5'd1;
                payload_fc <= fc + 5'd1;
            end

            if (adopt || !phase_ok || (target_take && target_move))
                aligned <= 1'b0;
            else if (frame_force)
                aligned <= 1'b1;

            fvalid <= synced && aligned && phase_ok;
        end
    end

    assign timing_err = !fvalid;

endmodule
