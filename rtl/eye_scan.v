// Delay-tap control and eye centring for the 16 lanes of one side.
//
// A lane that is not centred is parked at a search tap (64, then 32, then 96)
// until its receiver aligns there. The lane is then held out of use with its
// bit offset frozen while its delay is probed every 4 taps, down and then up
// from the search tap, each probe passing when 4 frames in a row pass their
// check. The delay ends in the middle of the passing probes and the lane is
// released, unless an end of the range cut the eye short, when the lane moves
// on to the next search tap. A centred lane keeps its tap until it loses
// alignment, and a lane written through DELAY_TAP follows the host until the
// host returns it.
module eye_scan #(
    parameter DWELL      = 4,
    parameter EPOCH_BITS = 11
) (
    input  wire         clk50,
    input  wire         rst50,
    input  wire         clk120,
    input  wire         rst120,

    input  wire [111:0] host_tap,
    input  wire         host_auto,
    input  wire [3:0]   host_lane,
    input  wire         tap_write,
    input  wire         rescan_write,
    input  wire [3:0]   status_lane,
    output wire [15:0]  status,

    input  wire [15:0]  aligned,
    input  wire [15:0]  check,
    input  wire [15:0]  check_ok,
    output reg  [15:0]  hold,

    output reg          loadn,
    output reg          direction,
    output reg  [15:0]  move
);

    localparam [6:0] LAST_TAP = 7'd127;

    // Probe in clk120
    //
    // Only the lane under scan is held, so hold selects its checks. The first
    // two checks after the request can still hold bits taken before the last
    // tap step, so they are skipped.
    //
    // The outcome goes back on one of two acknowledge lines, each through its
    // own synchronizer, and no data crosses beside them. A core reset clears
    // the probe while the engine can still see the old acknowledge for two
    // cycles, so an outcome kept in a register beside the acknowledge could
    // be taken after the reset had cleared it.
    (* ASYNC_REG = "TRUE" *) reg [1:0] req_sync;
    reg       probe_req;
    reg       ack_pass;
    reg       ack_fail;
    reg       probe_pass;
    reg       probe_busy;
    reg       fresh;
    reg [1:0] skip;
    reg [3:0] frames_left;

    // The checks of the held lane are registered before they are counted,
    // because the check flags come from receivers across the die (run 7
    // seed 3). A check of the request cycle then arrives in the first busy
    // cycle, where fresh drops it as before.
    reg lane_check;
    reg lane_ok;

    wire probe_ack = ack_pass || ack_fail;

    always @(posedge clk120) begin
        lane_check <= |(check & hold);
        lane_ok <= |(check_ok & hold);
    end

    always @(posedge clk120) begin
        if (rst120) begin
            req_sync <= 2'b00;
            ack_pass <= 1'b0;
            ack_fail <= 1'b0;
            probe_busy <= 1'b0;
            probe_pass <= 1'b0;
            fresh <= 1'b0;
            skip <= 2'd0;
            frames_left <= 4'd0;
        end else begin
            req_sync <= {req_sync[0], probe_req};
            fresh <= 1'b0;
            if (!req_sync[1]) begin
                ack_pass <= 1'b0;
                ack_fail <= 1'b0;
                probe_busy <= 1'b0;
            end else if (!probe_ack && !probe_busy) begin
                probe_busy <= 1'b1;
                fresh <= 1'b1;
                probe_pass <= 1'b1;
                skip <= 2'd2;
                frames_left <= DWELL[3:0];
            end else if (probe_busy && lane_check && !fresh) begin
                if (skip != 2'd0) begin
                    skip <= skip - 2'd1;
                end else begin
                    if (!lane_ok)
                        probe_pass <= 1'b0;
                    frames_left <= frames_left - 4'd1;
                    if (frames_left == 4'd1) begin
                        probe_busy <= 1'b0;
                        ack_pass <= probe_pass && lane_ok;
                        ack_fail <= !(probe_pass && lane_ok);
                    end
                end
            end
        end
    end

    // Receiver status into clk50
    (* ASYNC_REG = "TRUE" *) reg [15:0] aligned_meta;
    (* ASYNC_REG = "TRUE" *) reg [15:0] aligned_now;
    (* ASYNC_REG = "TRUE" *) reg [1:0]  pass_sync;
    (* ASYNC_REG = "TRUE" *) reg [1:0]  fail_sync;

    wire pass_now = pass_sync[1];
    wire ack_now = pass_sync[1] || fail_sync[1];

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            aligned_meta <= 16'd0;
            aligned_now <= 16'd0;
            pass_sync <= 2'b00;
            fail_sync <= 2'b00;
        end else begin
            aligned_meta <= aligned;
            aligned_now <= aligned_meta;
            pass_sync <= {pass_sync[0], ack_pass};
            fail_sync <= {fail_sync[0], ack_fail};
        end
    end

    // Hold of the lane under scan, into clk120
    reg [15:0] hold_out;
    (* ASYNC_REG = "TRUE" *) reg [15:0] hold_meta;

    always @(posedge clk120) begin
        if (rst120) begin
            hold_meta <= 16'd0;
            hold <= 16'd0;
        end else begin
            hold_meta <= hold_out;
            hold <= hold_meta;
        end
    end

    // Lane records
    //
    // tap_now mirrors every DELAYF, search keeps each lane's search tap, the
    // epoch in which it was parked there and whether a scan failed to start
    // there, result keeps the centre and width of the last scan, and request
    // keeps the host's manual mode and rescan request. The pass that follows
    // a clk50 reset clears them while LOADN holds every delay at tap 0.
    reg [6:0]  tap_now [0:15];
    reg [4:0]  search [0:15];
    reg [13:0] result [0:15];
    reg [1:0]  request [0:15];
    reg [15:0] centred;
    reg [EPOCH_BITS+1:0] epoch;

    // Engine
    localparam [2:0] E_CLEAR = 3'd0,
                     E_VISIT = 3'd1,
                     E_MOVE = 3'd2,
                     E_STEP = 3'd3,
                     E_PROBE = 3'd4,
                     E_DECIDE = 3'd5,
                     E_FINISH = 3'd6;

    localparam [1:0] P_START = 2'd0,
                     P_DOWN = 2'd1,
                     P_UP = 2'd2;

    localparam [1:0] A_NEXT = 2'd0,
                     A_PROBE = 2'd1,
                     A_FINISH = 2'd2;

    reg [2:0] state;
    reg [1:0] phase;
    reg [1:0] after;
    reg [3:0] lane;
    reg [6:0] tap;
    reg [6:0] target;
    reg [6:0] low;
    reg [6:0] high;
    reg       scanning;
    reg       pass;

    reg [15:0] lane_hit;
    integer    d;

    always @* begin
        for (d = 0; d < 16; d = d + 1)
            lane_hit[d] = lane == d[3:0];
    end

    wire [1:0] request_read = request[lane];
    wire       manual_now = request_read[1] || !host_auto;
    wire       rescan_now = request_read[0];
    wire       aligned_lane = aligned_now[lane];
    wire [6:0] host_now = host_tap[7 * lane +: 7];
    wire [6:0] tap_read = tap_now[lane];
    wire [4:0] search_read = search[lane];
    wire       start_failed = search_read[4];
    wire [1:0] hunt_now = search_read[3:2];
    wire [1:0] hunt_next = hunt_now[1] ? 2'd0 : hunt_now + 2'd1;
    wire [1:0] parked_for = epoch[EPOCH_BITS+1:EPOCH_BITS] - search_read[1:0];
    wire [6:0] park = hunt_now == 2'd1 ? 7'd32 : hunt_now[1] ? 7'd96 : 7'd64;

    // Visit decisions
    //
    // A lane whose first probe failed while it reported alignment (a stale
    // alignment after a move, or a tap at the edge of the eye) is not probed
    // again at that tap until its alignment has dropped. It moves on to the
    // next search tap after one epoch, like a lane that never aligns, so that
    // a marginal tap cannot hold it for ever.
    wire visit = state == E_VISIT;
    wire drop = visit && !manual_now && rescan_now;
    wire waiting = visit && !manual_now && !rescan_now && !centred[lane];
    wire parked = waiting && tap_read == park;
    wire to_park = waiting && tap_read != park;
    wire to_scan = parked && aligned_lane && !start_failed;
    wire to_next_park = parked && (!aligned_lane || start_failed) && parked_for[1];
    wire retry = parked && !aligned_lane && start_failed && !parked_for[1];
    wire no_start = state == E_DECIDE && phase == P_START && !pass;

    // Probe taps. Every search tap is a multiple of 4, so the probes are too,
    // apart from the last one at 127.
    wire [6:0] below = tap[6:2] == 5'd0 ? 7'd0 : {tap[6:2] - 5'd1, 2'b00};
    wire [6:0] up_from = phase == P_UP ? tap : high;
    wire [6:0] above = up_from[6:2] == 5'd31 ? LAST_TAP : {up_from[6:2] + 5'd1, 2'b00};
    wire [6:0] top = phase == P_UP && pass ? tap : high;
    wire [7:0] span = {1'b0, low} + {1'b0, top};
    wire [6:0] step_to = direction ? tap - 7'd1 : tap + 7'd1;

    // Cut eyes
    //
    // An eye cut by tap 0 or 127 that is narrower than 63 taps misses tap 64,
    // and its middle can lie 18 taps from an edge, so the lane moves on to
    // the next search tap at once instead of being centred. After such a scan
    // at 32 the lane goes to 96 as search step 3, where any eye is kept,
    // because the scans at 32 and 96 are both cut short only when an edge
    // sits at tap 64.
    wire       scan_end = state == E_DECIDE && phase == P_UP && !(pass && tap != LAST_TAP);
    wire       cut = low == 7'd0 || top == LAST_TAP;
    wire       turned_down = scan_end && cut && top - low < 7'd63 && hunt_now != 2'd3;
    wire [1:0] hunt_after = turned_down && hunt_now == 2'd1 ? 2'd3 : hunt_next;

    integer l;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            state <= E_CLEAR;
            phase <= P_START;
            after <= A_NEXT;
            lane <= 4'd0;
            tap <= 7'd0;
            target <= 7'd0;
            low <= 7'd0;
            high <= 7'd0;
            scanning <= 1'b0;
            pass <= 1'b0;
            probe_req <= 1'b0;
            loadn <= 1'b0;
            direction <= 1'b0;
            centred <= 16'd0;
            epoch <= {(EPOCH_BITS + 2){1'b0}};
        end else begin
            epoch <= epoch + 1'b1;

            // Loss, and rescans asked by the host
            for (l = 0; l < 16; l = l + 1) begin
                if (state == E_FINISH && lane_hit[l])
                    centred[l] <= 1'b1;
                else if (!aligned_now[l] || !host_auto || (drop && lane_hit[l]))
                    centred[l] <= 1'b0;
            end

            case (state)
                E_CLEAR: begin
                    lane <= lane + 4'd1;
                    if (lane == 4'd15) begin
                        loadn <= 1'b1;
                        state <= E_VISIT;
                    end
                end

                E_VISIT: begin
                    tap <= tap_read;
                    after <= A_NEXT;
                    if (manual_now && tap_read != host_now) begin
                        target <= host_now;
                        state <= E_MOVE;
                    end else if (to_park) begin
                        target <= park;
                        state <= E_MOVE;
                    end else if (to_scan) begin
                        scanning <= 1'b1;
                        phase <= P_START;
                        low <= tap_read;
                        high <= tap_read;
                        state <= E_PROBE;
                    end else if (!to_next_park && !drop) begin
                        lane <= lane + 4'd1;
                    end
                end

                // One tap per two cycles, DIRECTION settled a cycle ahead of MOVE
                E_MOVE: begin
                    if (tap != target) begin
                        direction <= target < tap;
                        state <= E_STEP;
                    end else if (after == A_PROBE) begin
                        state <= E_PROBE;
                    end else if (after == A_FINISH) begin
                        state <= E_FINISH;
                    end else begin
                        scanning <= 1'b0;
                        lane <= lane + 4'd1;
                        state <= E_VISIT;
                    end
                end

                E_STEP: begin
                    tap <= step_to;
                    state <= E_MOVE;
                end

                // A loss of alignment ends the scan at once. A host write
                // ends it at the written tap, so that the lane is released
                // with its bit offset still valid when that tap is in the eye.
                E_PROBE: begin
                    if (!aligned_lane) begin
                        scanning <= 1'b0;
                        probe_req <= 1'b0;
                        lane <= lane + 4'd1;
                        state <= E_VISIT;
                    end else if (manual_now) begin
                        probe_req <= 1'b0;
                        target <= host_now;
                        after <= A_NEXT;
                        state <= E_MOVE;
                    end else if (!probe_req && !ack_now) begin
                        probe_req <= 1'b1;
                    end else if (probe_req && ack_now) begin
                        probe_req <= 1'b0;
                        pass <= pass_now;
                        state <= E_DECIDE;
                    end
                end

                E_DECIDE: begin
                    state <= E_MOVE;
                    after <= A_PROBE;
                    case (phase)
                        P_START: begin
                            if (pass) begin
                                target <= below;
                                phase <= P_DOWN;
                            end else begin
                                scanning <= 1'b0;
                                lane <= lane + 4'd1;
                                state <= E_VISIT;
                            end
                        end

                        P_DOWN: begin
                            if (pass)
                                low <= tap;
                            if (pass && tap != 7'd0) begin
                                target <= below;
                            end else begin
                                target <= above;
                                phase <= P_UP;
                            end
                        end

                        default: begin
                            if (pass)
                                high <= tap;
                            if (pass && tap != LAST_TAP) begin
                                target <= above;
                            end else if (turned_down) begin
                                scanning <= 1'b0;
                                lane <= lane + 4'd1;
                                state <= E_VISIT;
                            end else begin
                                target <= span[7:1];
                                after <= A_FINISH;
                            end
                        end
                    endcase
                end

                // The lane is visited once more, for a host write during the scan
                E_FINISH: begin
                    scanning <= 1'b0;
                    state <= E_VISIT;
                end

                default: state <= E_VISIT;
            endcase
        end
    end

    // Lane strobes, cleared by the state in the cycle after a clk50 reset
    always @(posedge clk50) begin
        move <= state == E_STEP ? lane_hit : 16'd0;
        hold_out <= scanning ? lane_hit : 16'd0;
    end

    // Record writes
    //
    // A host write takes the request port, and the engine repeats a clear
    // that meets one, as it stays on the lane until the request is gone.
    always @(posedge clk50) begin
        if (state == E_CLEAR) begin
            tap_now[lane] <= 7'd0;
            search[lane] <= 5'd0;
            result[lane] <= 14'd0;
            request[lane] <= 2'd0;
        end else begin
            if (tap_write)
                request[host_lane] <= 2'b10;
            else if (rescan_write)
                request[host_lane] <= 2'b01;
            else if (drop)
                request[lane] <= 2'b00;

            if (state == E_STEP)
                tap_now[lane] <= step_to;
            if (visit && manual_now || state == E_FINISH)
                search[lane] <= 5'd0;
            else if (to_park)
                search[lane] <= {1'b0, hunt_now, epoch[EPOCH_BITS+1:EPOCH_BITS]};
            else if (to_next_park || turned_down)
                search[lane] <= {1'b0, hunt_after, search_read[1:0]};
            else if (retry || no_start)
                search[lane] <= {no_start, search_read[3:0]};
            if (state == E_FINISH)
                result[lane] <= {high - low, tap};
        end
    end

    // Host view: state 0 waiting, 1 scanning, 2 centred, 3 manual
    wire [1:0] request_status = request[status_lane];
    wire [1:0] lane_state = request_status[1] || !host_auto ? 2'd3
                          : scanning && lane == status_lane ? 2'd1
                          : centred[status_lane] && !request_status[0] ? 2'd2 : 2'd0;

    assign status = {lane_state, result[status_lane]};

endmodule
