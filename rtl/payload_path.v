// De-whitening, spy capture and playback of the 32 lane payloads in clk120.
// One generator serves every lane, because the whitening sequence depends
// only on the event and the bit position. Plain nibbles 0 to 15 are captured
// into eight 1024 x 18 memories of four lanes each, and playback replaces the
// payload and the lane status from the same memories. Nibbles 0 to 3 of a
// captured frame are written during the next frame, once the frame's check
// result is known, so that the lane status can go into the same words.
module payload_path (
    input  wire          clk120,
    input  wire          rst,

    input  wire [127:0]  rx_nib,
    input  wire [4:0]    fc,
    input  wire          frame_last,
    input  wire [9:0]    fn,
    input  wire          frame_zero,
    input  wire          fvalid,
    input  wire [31:0]   rx_ok,
    input  wire [31:0]   lane_mask,
    input  wire [2:0]    slot,

    input  wire [6:0]    spy_frames,
    input  wire          playback_mode,
    input  wire          spy_start,
    input  wire          playback_start,
    input  wire [11:0]   cmd_arg,
    output reg  [2:0]    spy_status,

    input  wire          mem_req,
    input  wire          mem_we,
    input  wire [15:0]   mem_addr,
    input  wire [15:0]   mem_wdata,
    output reg           mem_ack,
    output reg  [15:0]   mem_rdata,
    output reg           mem_err,

    output reg  [127:0]  pl_nib,
    output reg  [4:0]    pl_fc,
    output wire [4:0]    pl_fc_decode,
    output wire [4:0]    pl_fc_accept,
    output reg  [9:0]    pl_fn,
    output reg           pl_valid,
    output reg  [31:0]   pl_ok,
    output reg           ev_flag_valid,
    output reg  [9:0]    ev_flag_fn,
    output reg           ev_data_err,
    output reg           ev_timing_err,
    output reg  [15:0]   lane_errors
);

    // whitening generator
    // One kept copy of the generator per group of eight lanes keeps the
    // mask's fan-out local, because in run 4 its route to the 128 XORs was
    // the longest part of the worst clk120 path.
    wire [127:0] plain_nib;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_white
            reg  [14:0] lfsr;
            reg  [14:0] lfsr_step;
            reg  [3:0]  white;
            integer     step;

            always @(*) begin
                lfsr_step = frame_zero ? 15'h7FFF : lfsr;
                for (step = 0; step < 4; step = step + 1) begin
                    white[step] = lfsr_step[14] ^ lfsr_step[13];
                    lfsr_step   = {lfsr_step[13:0], white[step]};
                end
            end

            (* keep *)
            always @(posedge clk120 or posedge rst) begin
                if (rst)
                    lfsr <= 15'h7FFF;
                else if (fc < 5'd16)
                    lfsr <= lfsr_step;
            end

            // The marker bit and the CRC nibbles are sent plain.
            wire [3:0] white_mask = (fc >= 5'd16) ? 4'd0 :
                                    (fc == 5'd0)  ? {white[3:1], 1'b0} : white;

            assign plain_nib[32*group +: 32] = rx_nib[32*group +: 32] ^ {8{white_mask}};
        end
    endgenerate

    // start point
    // The distance from the commanded crossing to the next frame's crossing
    // is registered before it is compared, and the orbit wrap is folded into
    // the compare constant.
    reg  [11:0] spy_arg;
    reg  [11:0] next_crossing;
    reg  [12:0] start_delta;
    reg         start_hit;

    // The start point takes its own kept copy of the event number, so that
    // synthesis cannot share its compare with the link read control's on the
    // other side of the die (run 9 seed 5), and registers the next event
    // number before the crossing adders. fn changes at fc 0, so start_hit
    // settles 5 cycles later, long before the frame end that uses it.
    (* keep *)
    reg  [9:0]  spy_fn;
    reg  [9:0]  fn_next;

    always @(posedge clk120) begin
        spy_fn  <= fn;
        fn_next <= (spy_fn == 10'd593) ? 10'd0 : spy_fn + 10'd1;
    end

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            next_crossing <= 12'd0;
            start_delta   <= 13'd0;
            start_hit     <= 1'b0;
        end else begin
            next_crossing <= {fn_next, 2'b00} + {1'b0, fn_next, 1'b0} + {9'd0, slot};
            start_delta   <= {1'b0, next_crossing} - {1'b0, spy_arg};
            start_hit     <= start_delta[12] ? ($signed(start_delta) < -13'sd3558)
                                             : (start_delta < 13'd6);
        end
    end

    // spy and playback control
    localparam [2:0] M_IDLE         = 3'd0,
                     M_CAPTURE_WAIT = 3'd1,
                     M_CAPTURE      = 3'd2,
                     M_PLAY_WAIT    = 3'd3,
                     M_PLAY         = 3'd4;

    reg [2:0] mode;
    reg [6:0] frame_count;

    // A playback does not start in the frame after a captured one, whose
    // first nibbles are still being written on the same port.
    wire play_go;

    // The frame count changes only at the frame end and is compared at fc 16
    // and 17 of the next frame, so the compare is registered (run 8 seed 6
    // missed clk120 from it into the block RAM address).
    reg  last_frame;

    always @(posedge clk120)
        last_frame <= (frame_count == spy_frames);

    wire frame_end  = frame_last;
    wire capturing  = (mode == M_CAPTURE);
    wire playing    = (mode == M_PLAY);

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            mode        <= M_IDLE;
            frame_count <= 7'd0;
            spy_arg     <= 12'd0;
            spy_status  <= 3'd0;
        end else begin
            if (spy_start) begin
                mode          <= M_CAPTURE_WAIT;
                spy_arg       <= cmd_arg;
                spy_status[2] <= 1'b0;
            end else if (playback_start && playback_mode) begin
                mode          <= M_PLAY_WAIT;
                spy_arg       <= cmd_arg;
                spy_status[2] <= 1'b0;
            end else if (frame_end) begin
                case (mode)
                    M_CAPTURE_WAIT:
                        if (start_hit) begin
                            mode        <= M_CAPTURE;
                            frame_count <= 7'd0;
                        end
                    M_PLAY_WAIT:
                        if (play_go) begin
                            mode        <= M_PLAY;
                            frame_count <= 7'd0;
                        end
                    M_CAPTURE, M_PLAY:
                        if (last_frame) begin
                            mode          <= M_IDLE;
                            spy_status[2] <= 1'b1;
                        end else begin
                            frame_count <= frame_count + 7'd1;
                        end
                    default: ;
                endcase
            end
            spy_status[0] <= capturing;
            spy_status[1] <= playing;
        end
    end

    // playback read address
    // Nibble k is read two cycles before it is due and passes a fabric
    // register behind the block RAM, so nibbles 0 and 1 of the next frame are
    // read at fc 16 and 17.
    // The frame count changes only at fc 17 and is used here at fc 16 and
    // 17 of the next frame, so its increment is registered (run 6 seed 2
    // missed clk120 through the increment into the block RAM address).
    reg  [5:0] frame_count_p1;

    always @(posedge clk120)
        frame_count_p1 <= frame_count[5:0] + 6'd1;

    reg  [5:0] read_frame;
    reg  [3:0] read_nibble;

    always @(*) begin
        read_nibble = fc[3:0] + 4'd2;
        read_frame  = frame_count[5:0];
        if (fc >= 5'd16) begin
            read_nibble = {3'd0, fc[0]};
            if (playing && !last_frame)
                read_frame = frame_count_p1;
            else if (play_go)
                read_frame = 6'd0;
        end
    end

    // capture in the pl_ stage
    // The pl_fc decodes are registers of our own, loaded from fc a cycle
    // ahead, because synthesis merged equal decodes of pl_fc with the tower
    // decode's. pl_last follows frame_last, which is fc == 17 from a register.
    (* keep *) reg pl_head;
    (* keep *) reg pl_body;
    (* keep *) reg pl_head_end;
    (* keep *) reg pl_last;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            pl_head     <= 1'b1;
            pl_body     <= 1'b0;
            pl_head_end <= 1'b0;
            pl_last     <= 1'b0;
        end else begin
            pl_head     <= fc < 5'd4;
            pl_body     <= fc >= 5'd4 && fc < 5'd16;
            pl_head_end <= fc == 5'd3;
            pl_last     <= frame_last;
        end
    end

    reg         capture_frame;
    reg  [5:0]  capture_index;
    reg         head_pending;
    reg  [5:0]  head_index;
    reg  [31:0] head_ok;
    reg  [511:0] head_buffer;
    reg  [127:0] capture_nib;

    wire head_write = head_pending && pl_head;

    assign play_go = (mode == M_PLAY_WAIT) && start_hit && !capture_frame;
    wire body_write = capture_frame && pl_body;

    // memories
    wire [9:0]   port_a_addr = (head_write || body_write) ?
                               {(head_write ? head_index : capture_index), pl_fc[3:0]} :
                               {read_frame, read_nibble};
    wire [127:0] port_a_nib  = head_write ? head_buffer[127:0] : capture_nib;

    reg  [9:0]   host_entry;
    reg  [2:0]   host_group;
    reg          host_half;
    reg          host_write;
    reg  [16:0]  host_wdata;
    reg  [15:0]  host_data;

    wire [16:0]  port_a_q [0:7];
    wire [16:0]  port_b_q [0:7];
    wire [127:0] play_nib;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_spy
            // A host access that meets a capture or playback access on the
            // same word gets undefined data, as in the block RAM itself, so
            // the collision check is waived to let it map to one DP16KD.
            (* no_rw_check *) reg [16:0] memory [0:1023];
            reg [16:0] q_a;
            reg [16:0] q_b;

            wire [16:0] word_a = {head_write ? head_ok[4*g + pl_fc[1:0]] : 1'b0,
                                  port_a_nib[16*g +: 16]};

            always @(posedge clk120) begin
                if (head_write || body_write)
                    memory[port_a_addr] <= word_a;
                q_a <= memory[port_a_addr];
            end

            always @(posedge clk120) begin
                if (host_write && host_group == g)
                    memory[host_entry] <= host_wdata;
                q_b <= memory[host_entry];
            end

            // fabric registers behind the block RAM outputs
            reg [16:0] play_q;
            reg [16:0] host_q;

            always @(posedge clk120) begin
                play_q <= q_a;
                host_q <= q_b;
            end

            assign port_a_q[g] = play_q;
            assign port_b_q[g] = host_q;
            assign play_nib[16*g +: 16] = play_q[15:0];
        end
    endgenerate

    // pl_ stage
    // Tower decode and the accept path each read a copy of pl_fc of their
    // own, because synthesis shared their equal decodes of it across the die.
    (* keep *) reg [4:0] decode_fc;
    (* keep *) reg [4:0] accept_fc;

    assign pl_fc_decode = decode_fc;
    assign pl_fc_accept = accept_fc;

    reg [31:0] play_ok_bits;
    wire [31:0] frame_ok = playing ? play_ok_bits : rx_ok;

    integer lane;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            pl_fc         <= 5'd0;
            decode_fc     <= 5'd0;
            accept_fc     <= 5'd0;
            pl_fn         <= 10'd0;
            pl_valid      <= 1'b0;
            pl_ok         <= 32'd0;
            play_ok_bits  <= 32'd0;
            ev_flag_valid <= 1'b0;
            ev_flag_fn    <= 10'd0;
            ev_data_err   <= 1'b0;
            ev_timing_err <= 1'b0;
            lane_errors   <= 16'd0;
        end else begin
            pl_fc    <= fc;
            decode_fc <= fc;
            accept_fc <= fc;
            pl_fn    <= fn;
            pl_valid <= fvalid;

            if (fc < 5'd4)
                for (lane = 0; lane < 8; lane = lane + 1)
                    play_ok_bits[4*lane + {30'd0, fc[1:0]}] <= port_a_q[lane][16];

            ev_flag_valid <= frame_end;
            if (frame_end) begin
                pl_ok         <= frame_ok;
                ev_flag_fn    <= fn;
                ev_data_err   <= |(~frame_ok & ~lane_mask);
                ev_timing_err <= !fvalid;
            end
            if (ev_flag_valid && ev_data_err && lane_errors != 16'hFFFF)
                lane_errors <= lane_errors + 16'd1;
        end
    end

    // payload to the towers
    // A masked lane's payload is cleared through the synchronous reset of
    // pl_nib, so the mask adds no logic level between the lanes and the tower
    // tables. The spy captures the line from its own copy.
    reg [31:0] payload_clear;

    always @(posedge clk120 or posedge rst) begin
        if (rst)
            payload_clear <= 32'hFFFFFFFF;
        else
            payload_clear <= lane_mask;
    end

    always @(posedge clk120) begin
        capture_nib <= plain_nib;
        for (lane = 0; lane < 32; lane = lane + 1) begin
            if (payload_clear[lane])
                pl_nib[4*lane +: 4] <= 4'd0;
            else if (!playing)
                pl_nib[4*lane +: 4] <= plain_nib[4*lane +: 4];
            else if (fc < 5'd16)
                pl_nib[4*lane +: 4] <= play_nib[4*lane +: 4];
            else
                pl_nib[4*lane +: 4] <= 4'd0;
        end
    end

    // capture sequencing
    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            capture_frame <= 1'b0;
            capture_index <= 6'd0;
            head_pending  <= 1'b0;
            head_index    <= 6'd0;
            head_ok       <= 32'd0;
        end else begin
            if (pl_last) begin
                head_pending <= capture_frame;
                head_index   <= capture_index;
                head_ok      <= pl_ok;
            end else if (pl_head_end) begin
                head_pending <= 1'b0;
            end
            if (fc == 5'd0) begin
                capture_frame <= capturing;
                capture_index <= frame_count[5:0];
            end
        end
    end

    always @(posedge clk120) begin
        if (pl_head) begin
            head_buffer <= {capture_nib, head_buffer[511:128]};
        end
    end

    // host port
    localparam [2:0] P_IDLE  = 3'd0,
                     P_READ  = 3'd1,
                     P_FETCH = 3'd2,
                     P_SELECT = 3'd3,
                     P_MERGE = 3'd4,
                     P_WRITE = 3'd5;

    reg [2:0]  port_state;
    reg [16:0] host_word;
    reg       host_we;

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            port_state <= P_IDLE;
            host_we    <= 1'b0;
            host_entry <= 10'd0;
            host_group <= 3'd0;
            host_half  <= 1'b0;
            host_data  <= 16'd0;
            host_write <= 1'b0;
            host_wdata <= 17'd0;
            host_word  <= 17'd0;
            mem_ack    <= 1'b0;
            mem_rdata  <= 16'd0;
            mem_err    <= 1'b0;
        end else begin
            mem_ack    <= 1'b0;
            host_write <= 1'b0;
            case (port_state)
                P_IDLE: begin
                    if (mem_req) begin
                        host_we    <= mem_we;
                        host_entry <= mem_addr[10:1];
                        host_group <= mem_addr[13:11];
                        host_half  <= mem_addr[0];
                        host_data  <= mem_wdata;
                        if (mem_addr[15:14] != 2'd0) begin
                            mem_ack   <= 1'b1;
                            mem_err   <= 1'b1;
                            mem_rdata <= 16'd0;
                        end else begin
                            port_state <= P_READ;
                        end
                    end
                end

                P_READ:  port_state <= P_FETCH;
                P_FETCH: port_state <= P_SELECT;

                P_SELECT: begin
                    host_word  <= port_b_q[host_group];
                    port_state <= P_MERGE;
                end

                // read-modify-write, because a host word is only part of a
                // memory word
                P_MERGE: begin
                    if (host_we) begin
                        host_write <= 1'b1;
                        host_wdata <= host_half ?
                            {host_data[0], host_word[15:0]} :
                            {host_word[16], host_data};
                        port_state <= P_WRITE;
                    end else begin
                        mem_ack    <= 1'b1;
                        mem_err    <= 1'b0;
                        mem_rdata  <= host_half ? {15'd0, host_word[16]} : host_word[15:0];
                        port_state <= P_IDLE;
                    end
                end

                P_WRITE: begin
                    mem_ack    <= 1'b1;
                    mem_err    <= 1'b0;
                    mem_rdata  <= 16'd0;
                    port_state <= P_IDLE;
                end

                default: port_state <= P_IDLE;
            endcase
        end
    end

endmodule
