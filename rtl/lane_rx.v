// One input lane in clk120. The lane checks one 72-bit offset per frame and
// moves one bit later when the CRC fails. It is aligned after 64 good frames
// in a row and locked once the marker is read in event 0, and four invalid
// frames in a row send it back to search. Every frame is also written to one
// of two skew-buffer slots, which link_rx reads on the card's event frame, and
// a nibble that is written in the cycle it is read goes straight to rx_nib.
module lane_rx #(
    parameter [9:0] LAST_EVENT = 10'd593
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       lane_reset,
    input  wire [3:0] nib_in,

    input  wire       rd_slot,
    input  wire [4:0] rd_index,
    input  wire       rd_last,
    input  wire       rd_event0,
    input  wire [9:0] rd_number,
    input  wire       rd_fvalid,
    input  wire       scan,

    output reg  [3:0] rx_nib,
    output reg        rx_ok,
    output reg        aligned,
    output reg        locked,
    output wire       check,
    output wire       check_ok
);

    // CRC-8, polynomial 0x07, one nibble with bit 0 first
    function [7:0] crc_nibble;
        input [7:0] crc;
        input [3:0] data;
        integer i;
        reg [7:0] c;
        begin
            c = crc;
            for (i = 0; i < 4; i = i + 1)
                c = {c[6:0], 1'b0} ^ ((c[7] ^ data[i]) ? 8'h07 : 8'h00);
            crc_nibble = c;
        end
    endfunction

    // Bit alignment
    reg [3:1] nib_prev;
    reg [1:0] shift;
    reg       skip;
    wire [3:0] a_nib;
    reg [4:0] index;
    reg [7:0] crc;
    reg       crc_hi_ok;
    reg       frame_end;
    reg       frame_done;
    reg       frame_passed;

    wire [6:0] window = {nib_in, nib_prev[3:1]};
    wire [1:0] shift_next = shift + 2'd1;
    wire [3:0] crc_low = {crc[0], crc[1], crc[2], crc[3]};

    // Check of the last nibble, prepared a cycle ahead to keep the aligned
    // nibble off the CRC result. The CRC is complete one cycle before the
    // last nibble, and the bits that the last nibble takes from the previous
    // input are known then, so only the bits from the new input are compared
    // in the last cycle.
    reg [3:0] low_expect;
    reg [3:0] low_mask;
    reg       low_prev_ok;
    reg [3:0] expect_next;
    reg [3:0] mask_next;
    reg       prev_ok_next;
    integer   i;
    integer   bit_index;

    always @* begin
        expect_next = 4'd0;
        mask_next = 4'd0;
        prev_ok_next = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            bit_index = {30'd0, shift} + i;
            if (bit_index >= 3) begin
                mask_next[bit_index - 3] = 1'b1;
                expect_next[bit_index - 3] = crc_low[i];
            end else if (nib_in[bit_index + 1] != crc_low[i]) begin
                prev_ok_next = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        low_expect <= expect_next;
        low_mask <= mask_next;
        low_prev_ok <= prev_ok_next;
    end

    // The new nibble's bits are matched on their own nets, so that the read
    // results below take them one LUT level before their last one.
    wire       crc_base = crc_hi_ok && low_prev_ok;
    (* keep *)
    wire [3:0] low_match = ~low_mask | ~(nib_in ^ low_expect);
    wire       crc_ok = crc_base && &low_match;
    wire slip = frame_end && !aligned && !crc_ok;

    // Shift 0 takes the last three bits of the previous nibble and the first
    // of the new one, so the newest nibble always holds the last bit of the
    // aligned one. Shift 3 takes the new nibble itself, and stepping from 3 to
    // 0 moves the frame by a whole nibble, which costs one skipped cycle. The
    // aligned nibble is not registered, to save a cycle, and a slip applies
    // from the nibble after the one checked, so no frame is lost between two
    // offsets.
    function [3:0] pick;
        input [6:0] w;
        input [1:0] s;
        case (s)
            2'd0: pick = w[3:0];
            2'd1: pick = w[4:1];
            2'd2: pick = w[5:2];
            default: pick = w[6:3];
        endcase
    endfunction

    assign a_nib = pick(window, shift);

    always @(posedge clk)
        nib_prev <= nib_in[3:1];

    // Frame counter and CRC
    always @(posedge clk) begin
        if (rst || lane_reset) begin
            shift <= 2'd3;
            skip <= 1'b0;
            index <= 5'd0;
            crc <= 8'hFF;
            crc_hi_ok <= 1'b0;
            frame_end <= 1'b0;
        end else begin
            skip <= slip && shift == 2'd3;
            frame_end <= !skip && index == 5'd16;
            if (slip)
                shift <= shift_next;

            if (!skip) begin
                index <= index == 5'd17 ? 5'd0 : index + 5'd1;
                if (index == 5'd17)
                    crc <= 8'hFF;
                else if (index < 5'd16)
                    crc <= crc_nibble(crc, a_nib);
                if (index == 5'd16)
                    crc_hi_ok <= a_nib == {crc[4], crc[5], crc[6], crc[7]};
            end
        end
    end

    // Skew buffer write side
    //
    // frame_count is the lane's own event number. Its parity selects the slot,
    // and the slot keeps the other nine bits so that a frame left over from an
    // earlier event is never taken for the one being read. The number is
    // needed from the first nibble, long before the CRC, so once the lane is
    // counting it runs on whatever the marker bit says, and a bit error in a
    // marker costs only its own frame. Before that a set marker restarts it.
    reg [9:0] frame_count;
    reg       count_last;
    reg       count_zero;
    reg       marker_restarts;
    reg       marker_moved;
    reg       frame_marker;
    reg       counted;
    reg [1:0] tag;
    reg [1:0] slot_crc_ok;
    reg [1:0] slot_marker;
    reg [1:0] slot_counted;
    reg [9:1] slot_event0;
    reg [9:1] slot_event1;

    wire       first = !skip && index == 5'd0;

    // The terms that do not need the aligned nibble are formed on nets of
    // their own, so that its marker bit joins them in the last LUT level of
    // the count clear and of the slot. The step from 593 to 0 flips the
    // parity like any other, so the slot depends on the restart alone.
    (* keep *)
    wire       restart_here = first && marker_restarts;
    (* keep *)
    wire       count_clear = rst || lane_reset || (first && count_last);
    wire       restart = restart_here && a_nib[0];
    wire       slot_now = first ? !restart && !frame_count[0] : frame_count[0];
    wire       wr_slot = frame_count[0];
    wire       write = !skip;
    wire       counted_now = counted || (frame_marker && crc_ok);

    reg [3:0] ram_slot0 [0:15];
    reg [3:0] ram_slot1 [0:15];
    reg [3:0] ram_check [0:3];

    always @(posedge clk) begin
        if (write && !index[4] && !slot_now)
            ram_slot0[index[3:0]] <= a_nib;
        if (write && !index[4] && slot_now)
            ram_slot1[index[3:0]] <= a_nib;
        if (write && index[4])
            ram_check[{slot_now, index[0]}] <= a_nib;
    end

    // The restart and the step from 593 to 0 go through the synchronous reset,
    // which keeps them off the counter's data inputs.
    always @(posedge clk) begin
        if (count_clear || restart) begin
            frame_count <= 10'd0;
            count_zero <= 1'b1;
        end else if (first) begin
            frame_count <= frame_count + 10'd1;
            count_zero <= 1'b0;
        end
    end

    // Count flags, registered because the count holds for a whole frame
    // before the next first nibble uses them. The count never passes
    // LAST_EVENT, so the bits set in LAST_EVENT are enough to find it. A
    // passing marker frame starts the count only at the end of the next
    // first nibble, so a marker right after a marker frame is never taken as
    // a restart. A passing marker at a number other than 0 lets markers
    // restart the count again until one numbered 0 passes, which is how a
    // lane follows a source that has moved its orbit.
    always @(posedge clk)
        if (rst || lane_reset) begin
            count_last <= 1'b0;
            marker_moved <= 1'b0;
            marker_restarts <= 1'b1;
        end else begin
            count_last <= (frame_count & LAST_EVENT) == LAST_EVENT;
            if (frame_done && frame_marker && frame_passed)
                marker_moved <= !count_zero;
            marker_restarts <= (!counted || marker_moved) && !frame_marker;
        end

    always @(posedge clk) begin
        if (rst || lane_reset) begin
            frame_marker <= 1'b0;
            slot_crc_ok <= 2'b00;
            slot_marker <= 2'b00;
            slot_counted <= 2'b00;
            slot_event0 <= 9'd0;
            slot_event1 <= 9'd0;
        end else begin
            if (first)
                frame_marker <= a_nib[0];
            if (frame_end) begin
                slot_crc_ok[wr_slot] <= crc_ok;
                slot_marker[wr_slot] <= frame_marker;
                slot_counted[wr_slot] <= counted_now;
            end

            // The number goes in a cycle before the frame ends, so that a
            // frame forwarded to the read needs no compare of its own.
            if (!skip && index == 5'd16) begin
                if (wr_slot)
                    slot_event1 <= frame_count[9:1];
                else
                    slot_event0 <= frame_count[9:1];
            end
        end
    end

    // Skew buffer read side
    //
    // The latest lane that can be read writes each nibble in the cycle that
    // reads it, and its last nibble sets the slot status in that cycle too, so
    // both are forwarded from the write side.
    wire forward = write && index == rd_index && slot_now == rd_slot;
    wire forward_frame = frame_end && wr_slot == rd_slot;

    wire [3:0] ram_data = rd_index[4] ? ram_check[{rd_slot, rd_index[0]}]
                        : rd_slot ? ram_slot1[rd_index[3:0]]
                        : ram_slot0[rd_index[3:0]];
    wire [3:0] rd_data = forward ? a_nib : ram_data;

    // Event number compare, registered in the cycle before the read of the
    // last nibble, so that the group's rd_number reaches no read result. It
    // counts only on that read, where rd_number and rd_slot have not changed
    // since the cycle before and rd_number[0] is rd_slot. A frame that is
    // forwarded in that read has its number written into the slot in the
    // cycle before, so its compare is made on frame_count instead.
    wire [9:1] rd_event = rd_slot ? slot_event1 : slot_event0;
    reg        stored_in_step;
    reg        forward_in_step;

    always @(posedge clk) begin
        stored_in_step <= rd_event == rd_number[9:1];
        forward_in_step <= frame_count[9:1] == rd_number[9:1];
    end

    // A forwarded frame is read in the cycle of its CRC check, so each read
    // result is prepared for a passing check from registers alone and the
    // check joins it in the last LUT level (run 10 seed 2 missed clk120 from
    // the lane's input nibble through the check into rx_ok). A failing check
    // makes the frame invalid, and then every result below is 0.
    (* keep *)
    wire fwd_frame_ok = frame_marker == rd_event0;
    (* keep *)
    wire fwd_good = fwd_frame_ok && (!(counted || frame_marker) || forward_in_step);
    (* keep *)
    wire fwd_rx_ok = aligned && rd_fvalid && fwd_good && (locked || rd_event0) && !scan;

    wire st_valid = tag[rd_slot] && slot_crc_ok[rd_slot];
    wire st_frame_ok = st_valid && slot_marker[rd_slot] == rd_event0;
    wire st_good = st_frame_ok && (!slot_counted[rd_slot] || stored_in_step);
    (* keep *)
    wire st_rx_ok = aligned && rd_fvalid && st_good && (locked || rd_event0) && !scan;
    (* keep *)
    wire st_misplaced = st_valid && !st_good;
    (* keep *)
    wire st_lockable = st_good && rd_event0;
    (* keep *)
    wire fwd_misplaced = !fwd_good;
    (* keep *)
    wire fwd_lockable = fwd_good && rd_event0;

    wire rd_frame_ok = forward_frame ? crc_ok && fwd_frame_ok : st_frame_ok;

    always @(posedge clk)
        rx_nib <= rd_data;

    // Tags are set by the last nibble and cleared by the read of the last
    // nibble. The clear must win when both meet on one slot, because the
    // frame has then been forwarded and used.
    //
    // Only reads in a valid event frame clear a tag. Before the frame is
    // forced to event 0 it runs at an arbitrary phase, and a read of that
    // phase could clear the tag of an early lane's event 0 frame just before
    // the forced read of event 0, which would keep the lane from locking for
    // a whole orbit.
    always @(posedge clk) begin
        if (rst || lane_reset) begin
            tag <= 2'b00;
        end else begin
            if (frame_end)
                tag[wr_slot] <= 1'b1;
            if (rd_last && rd_fvalid)
                tag[rd_slot] <= 1'b0;
        end
    end

    // Read result, acted on one cycle after the read. A frame out of step
    // with the event number drops the lock like a misplaced marker, but it
    // does not count as an invalid frame towards the loss of alignment.
    reg read_done;
    reg read_good;
    reg read_misplaced;
    reg read_lockable;

    always @(posedge clk) begin
        if (rst || lane_reset) begin
            read_done <= 1'b0;
            read_good <= 1'b0;
            read_misplaced <= 1'b0;
            read_lockable <= 1'b0;
            rx_ok <= 1'b0;
        end else begin
            read_done <= rd_last && rd_fvalid;
            read_good <= rd_frame_ok;
            read_misplaced <= forward_frame ? crc_ok && fwd_misplaced : st_misplaced;
            read_lockable <= forward_frame ? crc_ok && fwd_lockable : st_lockable;
            if (rd_last)
                rx_ok <= forward_frame ? crc_ok && fwd_rx_ok : st_rx_ok;
        end
    end

    // Lock and loss
    //
    // The CRC result is registered before it is counted, to keep the aligned
    // nibble and its check off the paths into the lock state. While the eye
    // scan holds the lane (scan), its delay moves through the edges of the
    // eye, so the bit offset is kept whatever the checks say and the lane is
    // neither locked nor reported valid.
    reg [5:0] good_count;
    reg [1:0] bad_count;

    always @(posedge clk) begin
        frame_done <= frame_end && !rst && !lane_reset;
        frame_passed <= crc_ok;
    end

    wire check_write = frame_done && !rd_fvalid;
    wire frame_bad = read_done ? !read_good : check_write && !frame_passed;
    wire frame_good = read_done ? read_good : check_write && frame_passed;
    wire lose = aligned && frame_bad && bad_count == 2'd3 && !scan;

    assign check = frame_done;
    assign check_ok = frame_passed;

    // good frames in a row while searching
    always @(posedge clk) begin
        if (rst || lane_reset || lose || (!aligned && frame_done && !frame_passed))
            good_count <= 6'd0;
        else if (!aligned && frame_done)
            good_count <= good_count + 6'd1;
    end

    always @(posedge clk) begin
        if (rst || lane_reset) begin
            bad_count <= 2'd0;
            aligned <= 1'b0;
            locked <= 1'b0;
            counted <= 1'b0;
        end else begin
            if (!aligned) begin
                if (frame_done && frame_passed && good_count == 6'd63)
                    aligned <= 1'b1;
                bad_count <= 2'd0;
            end else if (lose) begin
                aligned <= 1'b0;
                bad_count <= 2'd0;
            end else if (frame_bad) begin
                bad_count <= bad_count + 2'd1;
            end else if (frame_good) begin
                bad_count <= 2'd0;
            end

            if (!aligned || lose)
                counted <= 1'b0;
            else if (frame_done && frame_marker && frame_passed)
                counted <= 1'b1;

            if (!aligned || lose || !rd_fvalid || scan)
                locked <= 1'b0;
            else if (read_done && read_lockable)
                locked <= 1'b1;
            else if (read_done && read_misplaced)
                locked <= 1'b0;
        end
    end

endmodule
