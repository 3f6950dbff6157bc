// Output and readout frames read as a receiving card reads them, without the model

integer receiver_passed = 0;
integer receiver_failed = 0;
integer receiver_lines = 0;
integer candidates_seen = 0;
integer candidate_frames = 0;
integer candidate_events = 0;
integer no_candidates = 0;

reg [63:0] white_table [0:593];

initial begin : whitening_table
  reg [14:0] state;
  reg bit_out;
  integer i;
  state = 15'h7FFF;
  for (i = 0; i < 64 * 594; i = i + 1) begin
    bit_out = state[14] ^ state[13];
    state = {state[13:0], bit_out};
    white_table[i / 64][i % 64] = bit_out;
  end
end

// Event in its orbit of the frame that starts in cycle start at a given RX_DELAY
function integer event_at(input integer start, input integer delay);
  integer crossing, b;
  begin
    crossing = (start - delay - latency) / 3 - bc0_crossing;
    b = ((crossing % 3564) + 3564) % 3564;
    event_at = (b - slot) / 6;
  end
endfunction

// One frame of lane q as a receiver reads it: CRC, marker and plain payload
task receive_frame(input integer q, input integer start, input integer n,
                   output crc_good, output marker, output [62:0] payload);
  reg [71:0] line;
  reg [63:0] plain;
  reg [7:0]  check, sent;
  integer k;
  begin
    for (k = 0; k < 72; k = k + 1) line[k] = actual_bit(q, 4 * start + k);
    plain = line[63:0] ^ {white_table[n][63:1], 1'b0};
    check = crc8(line[63:0]);
    for (k = 0; k < 8; k = k + 1) sent[k] = check[7 - k];
    crc_good = (^line !== 1'bx) && line[71:64] === sent;
    marker = plain[0];
    payload = plain[63:1];
  end
endtask

task receiver_error(input integer q, input integer start, input integer n, input [8*80-1:0] what);
  begin
    receiver_failed = receiver_failed + 1;
    if (receiver_lines < 20) begin
      receiver_lines = receiver_lines + 1;
      $display("ERROR: lane %0d frame at cycle %0d, read as event %0d: %0s", q, start, n, what);
    end
  end
endtask

// Dropped-frame content of event n on the five output lanes
function [314:0] dropped_stream(input integer n);
  integer k, b;
  begin
    b = 6 * n + slot;
    dropped_stream = 315'd0;
    dropped_stream[7:0] = b[7:0];
    dropped_stream[9:8] = 2'b11;
    for (k = 0; k < 8; k = k + 1) dropped_stream[11 + 38 * k +: 6] = 6'd63;
  end
endfunction

task check_dropped_frame(input integer start, input integer n);
  reg crc_good, marker;
  reg [62:0] payload, expected;
  reg [314:0] stream;
  integer q;
  begin
    stream = dropped_stream(n);
    for (q = 0; q < 6; q = q + 1) begin
      receive_frame(q, start, n, crc_good, marker, payload);
      expected = q < 5 ? stream[63 * q +: 63] : 63'd0;
      if (!crc_good) begin
        receiver_passed = receiver_passed + 1;
      end else if (marker !== 1'b0 || payload !== expected) begin
        receiver_error(q, start, n, q < 5 ? "passes its CRC but is not the dropped-frame content"
                                          : "passes its CRC but is not an idle readout frame");
        if (receiver_lines <= 20)
          $display("  payload %016h, expected %016h, marker %b", payload, expected, marker);
      end else begin
        receiver_passed = receiver_passed + 1;
      end
    end
  end
endtask

// Around an RX_DELAY write the frames of events 582 to 593 must carry the
// dropped-frame content, or an idle frame on the readout lane, unless they
// fail their CRC. A receiver keeps the old grid up to the new place of event
// 593, so the old frames that the move cuts short are read as well.
task check_moved_frames(input integer start);
  integer n, old_start, new_start;
  begin
    old_start = start >= 0 && (start + 18 - frame_phase) % 18 == 0 && start < move_cycle - 18;
    new_start = start == move_cycle - 18;
    n = event_at(start, new_start ? move_rx_delay : rx_delay);
    if ((old_start || new_start) && start >= move_cycle - 20 * 18 && n >= 582 && n <= 593)
      check_dropped_frame(start, n);
  end
endtask

// Candidates of every event that the model checks, counted from the frames
// alone, because the model leaves the candidates of some events undecided
task count_candidates(input integer start);
  reg crc_good, marker, good;
  reg [62:0] payload;
  reg [314:0] stream;
  integer q, k, n, found;
  begin
    if (enabled(0, start)) begin
      n = event_at(start, rx_delay_at(start));
      good = 1'b1;
      for (q = 0; q < 5; q = q + 1) begin
        receive_frame(q, start, n, crc_good, marker, payload);
        stream[63 * q +: 63] = payload;
        if (!crc_good) begin
          good = 1'b0;
          receiver_error(q, start, n, "fails its CRC");
        end
      end
      candidate_events = candidate_events + 1;
      if (good) begin
        found = 0;
        for (k = 0; k < 8; k = k + 1)
          if (stream[11 + 38 * k +: 6] !== 6'd63) found = found + 1;
        candidates_seen = candidates_seen + found;
        if (found > 0) begin
          candidate_frames = candidate_frames + 1;
          receiver_error(0, start, n, "carries a candidate where none is possible");
        end else begin
          receiver_passed = receiver_passed + 1;
        end
      end
    end
  end
endtask

task receiver_checks(input integer start);
  begin
    if (move_cycle >= 0) check_moved_frames(start);
    if (no_candidates != 0 && (start + 18 - phase_of(start)) % 18 == 0) count_candidates(start);
  end
endtask

task receiver_summary;
  begin
    if (no_candidates != 0) begin
      $display("candidates at the output: %0d in %0d of %0d checked events", candidates_seen, candidate_frames,
               candidate_events);
      if (candidate_events == 0) begin
        receiver_failed = receiver_failed + 1;
        $display("ERROR: no event was read for the candidate count");
      end
    end
    if (move_cycle >= 0 && receiver_passed + receiver_failed == 0) begin
      receiver_failed = receiver_failed + 1;
      $display("ERROR: no frame around the RX_DELAY move was read");
    end
    $display("receiver checks: %0d passed, %0d failed", receiver_passed, receiver_failed);
  end
endtask
