// Core register file in clk120, the core half of the register handshake.
// A request from regbus is taken only after the request line has been seen
// low since the last reset, so a request left over from before a reset is
// never replayed. MEM_DATA accesses are forwarded to the owning unit's
// memory port and answered within 40 cycles or failed with a bus error.
module core_regs (
    input  wire         clk120,
    input  wire         rst,
    input  wire         rst50,

    input  wire         req,
    input  wire [15:0]  addr,
    input  wire [15:0]  wdata,
    input  wire         rnw,
    output reg          ack,
    output reg  [15:0]  rdata,
    output reg          err,

    output reg          run,
    output reg          accept_enable,
    output reg  [1:0]   ttc_phase,
    output reg  [15:0]  rx_delay,
    output reg  [11:0]  l1_latency,
    output reg  [31:0]  lane_mask,
    output reg  [31:0]  lane_reset,
    output reg  [1:0]   deep_start,
    output reg  [7:0]   ratio_cut,
    output reg  [31:0]  tclass,
    output reg  [15:0]  cand_cut,
    output reg  [95:0]  weights,
    output wire [63:0]  shifts,
    output reg          bank_arm,
    output reg  [8:0]   spy_ctrl,
    output reg  [2:0]   mem_copy,

    input  wire         synced,
    input  wire         bc0_mismatch,
    input  wire         swap_armed,
    input  wire         active_bank,
    input  wire         shadow_blocked,
    input  wire         busy,
    input  wire [2:0]   slot,
    input  wire [31:0]  lane_lock,
    input  wire [2:0]   spy_status,
    input  wire [4:0]   derand_waiting,
    input  wire [15:0]  trunc_count,
    input  wire [15:0]  accept_count,
    input  wire [15:0]  bc0_errors,
    input  wire [15:0]  cmd_errors,
    input  wire [15:0]  lane_errors,

    output reg  [3:0]   mem_req,
    output reg          mem_we,
    output reg  [15:0]  mem_addr,
    output reg  [15:0]  mem_wdata,
    input  wire [3:0]   mem_ack,
    input  wire [63:0]  mem_rdata,
    input  wire [3:0]   mem_err
);

    // Configuration survives a core reset and is cleared only by the clk50
    // reset, brought into clk120 here.
    wire cfg_rst;
    sync_reset u_cfg_rst (.clk(clk120), .rst_in(rst50), .rst_out(cfg_rst));

    // The request is taken as high after a reset, so it must be seen low
    // before the first access is accepted.
    wire req_sync;
    sync_bit #(.RESET_VALUE(1'b1)) u_req_sync (.clk(clk120), .rst(rst), .d(req), .q(req_sync));

    reg [3:0]  shift_value [0:11];
    reg [1:0]  mem_select;
    reg [31:0] mem_index;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_shift_out
            assign shifts[4*i +: 4] = shift_value[i];
        end
    endgenerate
    assign shifts[63:48] = 16'd0;

    // access latch
    reg [15:0] access_addr;
    reg [15:0] access_data;
    reg        access_read;

    // decode
    reg [15:0] read_value;
    reg        mapped;
    reg        writable;
    reg        run_locked;

    // address predecode, registered one cycle ahead of the read multiplexer
    reg        in_page;
    reg [6:0]  offset;
    reg        in_weights;
    reg        in_shifts;
    reg [3:0]  weight_index;
    reg [3:0]  shift_index;

    always @(posedge clk120) begin
        in_page      <= (access_addr[15:7] == 9'h002);
        offset       <= access_addr[6:0];
        in_weights   <= (access_addr >= 16'h0118) && (access_addr <= 16'h0123);
        in_shifts    <= (access_addr >= 16'h0124) && (access_addr <= 16'h012F);
        weight_index <= access_addr[5] ? {2'b10, access_addr[1:0]} : {1'b0, access_addr[2:0]};
        shift_index  <= access_addr[3:0] - 4'd4;
    end

    // write targets, one flag per register address
    localparam TARGETS = 19;
    localparam T_CTRL = 0, T_TTC_PHASE = 1, T_RX_DELAY = 2, T_L1_LATENCY = 3,
               T_MASK_LOW = 4, T_MASK_HIGH = 5, T_RESET_LOW = 6, T_RESET_HIGH = 7,
               T_DEEP_START = 8, T_RATIO_CUT = 9, T_TCLASS_LOW = 10, T_TCLASS_HIGH = 11,
               T_CAND_CUT = 12, T_BANK_ARM = 13, T_MEM_SELECT = 14, T_INDEX_LOW = 15,
               T_INDEX_HIGH = 16, T_MEM_COPY = 17, T_SPY_CTRL = 18;

    function [15:0] target_address(input integer target);
        case (target)
            T_CTRL:        target_address = 16'h0100;
            T_TTC_PHASE:   target_address = 16'h0103;
            T_RX_DELAY:    target_address = 16'h0104;
            T_L1_LATENCY:  target_address = 16'h0105;
            T_MASK_LOW:    target_address = 16'h0106;
            T_MASK_HIGH:   target_address = 16'h0107;
            T_RESET_LOW:   target_address = 16'h010A;
            T_RESET_HIGH:  target_address = 16'h010B;
            T_DEEP_START:  target_address = 16'h0110;
            T_RATIO_CUT:   target_address = 16'h0111;
            T_TCLASS_LOW:  target_address = 16'h0112;
            T_TCLASS_HIGH: target_address = 16'h0113;
            T_CAND_CUT:    target_address = 16'h0114;
            T_BANK_ARM:    target_address = 16'h0130;
            T_MEM_SELECT:  target_address = 16'h0140;
            T_INDEX_LOW:   target_address = 16'h0141;
            T_INDEX_HIGH:  target_address = 16'h0142;
            T_MEM_COPY:    target_address = 16'h0144;
            T_SPY_CTRL:    target_address = 16'h0150;
            default:       target_address = 16'hFFFF;
        endcase
    endfunction

    reg [TARGETS-1:0] target_hit;
    reg [11:0]        weight_hit;
    reg [11:0]        shift_hit;
    integer           t;

    always @(posedge clk120) begin
        for (t = 0; t < TARGETS; t = t + 1)
            target_hit[t] <= access_addr == target_address(t);
        for (t = 0; t < 12; t = t + 1) begin
            weight_hit[t] <= access_addr == 16'h0118 + t[15:0];
            shift_hit[t]  <= access_addr == 16'h0124 + t[15:0];
        end
    end

    reg [7:0] weight_value;
    reg [3:0] shift_read;
    integer   m;

    always @(*) begin
        weight_value = 8'd0;
        shift_read   = 4'd0;
        for (m = 0; m < 12; m = m + 1) begin
            if (weight_index == m[3:0])
                weight_value = weights[8*m +: 8];
            if (shift_index == m[3:0])
                shift_read = shift_value[m];
        end
    end

    // Status for register reads, registered here so that the read mux does
    // not reach across the die (run 6 missed clk120 on that path). A read
    // sees the status of the cycle before.
    reg        seen_synced, seen_bc0_mismatch, seen_swap_armed, seen_active_bank;
    reg        seen_shadow_blocked, seen_busy;
    reg [2:0]  seen_spy_status;

    // The accept path keeps a slot copy of its own, and ours is kept so
    // that synthesis does not fold the two together.
    (* keep *) reg [2:0] seen_slot;
    reg [31:0] seen_lane_lock;
    reg [4:0]  seen_derand_waiting;
    reg [15:0] seen_trunc_count, seen_accept_count, seen_bc0_errors, seen_cmd_errors, seen_lane_errors;

    always @(posedge clk120) begin
        seen_synced         <= synced;
        seen_bc0_mismatch   <= bc0_mismatch;
        seen_swap_armed     <= swap_armed;
        seen_active_bank    <= active_bank;
        seen_shadow_blocked <= shadow_blocked;
        seen_busy           <= busy;
        seen_slot           <= slot;
        seen_spy_status     <= spy_status;
        seen_lane_lock      <= lane_lock;
        seen_derand_waiting <= derand_waiting;
        seen_trunc_count    <= trunc_count;
        seen_accept_count   <= accept_count;
        seen_bc0_errors     <= bc0_errors;
        seen_cmd_errors     <= cmd_errors;
        seen_lane_errors    <= lane_errors;
    end

    // The read multiplexer is split in two registered stages (run 7 missed
    // clk120 on its nine LUT levels). Stage A registers one value per
    // 16-address group from the low offset bits; stage B picks the group.
    // The offset is stable from the second cycle after the access latch on,
    // and the sequencer waits one cycle (H_PRE2) for stage A.
    reg [15:0] grp_ctrl, grp_run, grp_mem, grp_spy, grp_stat, grp_err;
    reg [7:0]  weight_q;
    reg [3:0]  shift_q;

    always @(posedge clk120) begin
        weight_q <= weight_value;
        shift_q  <= shift_read;
        case (offset[3:0])
            4'h0: grp_ctrl <= {14'd0, accept_enable, run};
            4'h1: grp_ctrl <= {10'd0, seen_busy, seen_shadow_blocked, seen_active_bank, seen_swap_armed,
                               seen_bc0_mismatch, seen_synced};
            4'h2: grp_ctrl <= {13'd0, seen_slot};
            4'h3: grp_ctrl <= {14'd0, ttc_phase};
            4'h4: grp_ctrl <= rx_delay;
            4'h5: grp_ctrl <= {4'd0, l1_latency};
            4'h6: grp_ctrl <= lane_mask[15:0];
            4'h7: grp_ctrl <= lane_mask[31:16];
            4'h8: grp_ctrl <= seen_lane_lock[15:0];
            4'h9: grp_ctrl <= seen_lane_lock[31:16];
            default: grp_ctrl <= 16'd0;
        endcase
        case (offset[3:0])
            4'h0: grp_run <= {14'd0, deep_start};
            4'h1: grp_run <= {8'd0, ratio_cut};
            4'h2: grp_run <= tclass[15:0];
            4'h3: grp_run <= tclass[31:16];
            4'h4: grp_run <= cand_cut;
            default: grp_run <= 16'd0;
        endcase
        case (offset[3:0])
            4'h0: grp_mem <= {14'd0, mem_select};
            4'h1: grp_mem <= mem_index[15:0];
            4'h2: grp_mem <= mem_index[31:16];
            4'h4: grp_mem <= {13'd0, mem_copy};
            default: grp_mem <= 16'd0;
        endcase
        case (offset[3:0])
            4'h0: grp_spy <= {7'd0, spy_ctrl};
            4'h1: grp_spy <= {13'd0, seen_spy_status};
            default: grp_spy <= 16'd0;
        endcase
        case (offset[3:0])
            4'h0: grp_stat <= {7'd0, seen_busy, 3'd0, seen_derand_waiting};
            4'h1: grp_stat <= seen_trunc_count;
            4'h2: grp_stat <= seen_accept_count;
            default: grp_stat <= 16'd0;
        endcase
        case (offset[3:0])
            4'h0: grp_err <= seen_bc0_errors;
            4'h1: grp_err <= seen_cmd_errors;
            4'h2: grp_err <= seen_lane_errors;
            default: grp_err <= 16'd0;
        endcase
    end

    always @(*) begin
        read_value = 16'd0;
        mapped     = 1'b1;
        writable   = 1'b1;
        run_locked = 1'b0;
        if (in_weights) begin
            read_value = {{8{weight_q[7]}}, weight_q};
            run_locked = 1'b1;
        end else if (in_shifts) begin
            read_value = {12'd0, shift_q};
            run_locked = 1'b1;
        end else if (!in_page) begin
            mapped = 1'b0;
        end else begin
            case (offset[6:4])
                3'd0: read_value = grp_ctrl;
                3'd1: read_value = grp_run;
                3'd4: read_value = grp_mem;
                3'd5: read_value = grp_spy;
                3'd6: read_value = grp_stat;
                3'd7: read_value = grp_err;
                default: read_value = 16'd0;
            endcase
            case (offset)
                7'h00, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h0A, 7'h0B,
                7'h10, 7'h30, 7'h40, 7'h41, 7'h42, 7'h43, 7'h44, 7'h50: ;
                7'h01, 7'h02, 7'h08, 7'h09, 7'h51,
                7'h60, 7'h61, 7'h62, 7'h70, 7'h71, 7'h72: writable = 1'b0;
                7'h11, 7'h12, 7'h13, 7'h14: run_locked = 1'b1;
                default: mapped = 1'b0;
            endcase
        end
    end

    reg [15:0] decoded_value;
    reg        decoded_error;
    reg        decoded_mem;

    // handshake and access sequencer
    localparam [2:0] H_IDLE   = 3'd0,
                     H_PRE    = 3'd5,
                     H_PRE2   = 3'd6,
                     H_DECODE = 3'd1,
                     H_EXEC   = 3'd2,
                     H_MEM    = 3'd3,
                     H_ACK    = 3'd4;

    reg [2:0] state;
    reg       armed;
    reg       abandoned;
    reg [5:0] mem_timer;

    // write strobes
    // Each register takes its clock enable straight from a strobe flip-flop,
    // because the registers are placed beside their units across the die.
    // The checks of a write other than the run lock are registered in H_PRE2,
    // so write_ready is high only in H_DECODE and a strobe only in H_EXEC.
    reg                write_ready;
    reg                write_locked;
    reg [TARGETS-1:0]  write_strobe;
    reg [11:0]         weight_strobe;
    reg [11:0]         shift_strobe;

    wire mem_write_refused = !access_read &&
                             ((mem_select == 2'd0 && run) ||
                              (mem_select == 2'd1 && shadow_blocked) ||
                              (mem_select == 2'd2));

    wire [15:0] unit_rdata = mem_rdata[16*mem_select +: 16];

    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            state         <= H_IDLE;
            armed         <= 1'b0;
            abandoned     <= 1'b0;
            ack           <= 1'b0;
            rdata         <= 16'd0;
            err           <= 1'b0;
            access_addr   <= 16'd0;
            access_data   <= 16'd0;
            access_read   <= 1'b1;
            decoded_value <= 16'd0;
            decoded_error <= 1'b0;
            decoded_mem   <= 1'b0;
            mem_req       <= 4'd0;
            mem_we        <= 1'b0;
            mem_addr      <= 16'd0;
            mem_wdata     <= 16'd0;
            mem_timer     <= 6'd0;
            write_ready   <= 1'b0;
            write_locked  <= 1'b0;
            write_strobe  <= {TARGETS{1'b0}};
            weight_strobe <= 12'd0;
            shift_strobe  <= 12'd0;
        end else begin
            mem_req <= 4'd0;

            write_ready  <= (state == H_PRE2) && !access_read && mapped && writable;
            write_locked <= run_locked;
            if (write_ready && !(write_locked && run)) begin
                write_strobe  <= target_hit;
                weight_strobe <= weight_hit;
                shift_strobe  <= shift_hit;
            end else begin
                write_strobe  <= {TARGETS{1'b0}};
                weight_strobe <= 12'd0;
                shift_strobe  <= 12'd0;
            end

            if (state != H_IDLE && state != H_ACK && !req_sync)
                abandoned <= 1'b1;

            case (state)
                H_IDLE: begin
                    abandoned <= 1'b0;
                    if (!req_sync)
                        armed <= 1'b1;
                    else if (armed) begin
                        access_addr <= addr;
                        access_data <= wdata;
                        access_read <= rnw;
                        state       <= H_PRE;
                    end
                end

                H_PRE:  state <= H_PRE2;
                H_PRE2: state <= H_DECODE;

                H_DECODE: begin
                    decoded_value <= read_value;
                    decoded_mem   <= (access_addr == 16'h0143);
                    decoded_error <= !mapped ||
                                     (!access_read && (!writable || (run_locked && run)));
                    state         <= H_EXEC;
                end

                H_EXEC: begin
                    rdata <= access_read ? decoded_value : 16'd0;
                    err   <= decoded_error;
                    state <= H_ACK;
                    if (decoded_mem && !decoded_error) begin
                        if (mem_index[31:16] != 16'd0 || mem_write_refused) begin
                            err <= 1'b1;
                        end else begin
                            mem_req[mem_select] <= 1'b1;
                            mem_we              <= !access_read;
                            mem_addr            <= mem_index[15:0];
                            mem_wdata           <= access_data;
                            mem_timer           <= 6'd0;
                            state               <= H_MEM;
                        end
                    end
                end

                H_MEM: begin
                    mem_timer <= mem_timer + 6'd1;
                    if (mem_ack[mem_select]) begin
                        rdata <= access_read ? unit_rdata : 16'd0;
                        err   <= mem_err[mem_select];
                        state <= H_ACK;
                    end else if (mem_timer == 6'd39) begin
                        err   <= 1'b1;
                        state <= H_ACK;
                    end
                end

                // No acknowledge is raised once regbus has dropped the
                // request, so a late answer cannot complete the next access.
                H_ACK: begin
                    if (!ack) begin
                        if (abandoned || !req_sync)
                            state <= H_IDLE;
                        else
                            ack <= 1'b1;
                    end else if (!req_sync) begin
                        ack   <= 1'b0;
                        armed <= 1'b1;
                        state <= H_IDLE;
                    end
                end

                default: state <= H_IDLE;
            endcase
        end
    end

    // register writes
    wire mem_done = (state == H_MEM) && mem_ack[mem_select] && !mem_err[mem_select];

    integer k;

    always @(posedge clk120 or posedge cfg_rst) begin
        if (cfg_rst) begin
            run           <= 1'b0;
            accept_enable <= 1'b0;
            ttc_phase     <= 2'd0;
            rx_delay      <= 16'd0;
            l1_latency    <= 12'd0;
            lane_mask     <= 32'd0;
            deep_start    <= 2'd1;
            ratio_cut     <= 8'd0;
            tclass        <= 32'd0;
            cand_cut      <= 16'd0;
            weights       <= 96'd0;
            spy_ctrl      <= 9'd0;
            mem_select    <= 2'd0;
            mem_index     <= 32'd0;
            mem_copy      <= 3'd0;
            for (k = 0; k < 12; k = k + 1)
                shift_value[k] <= 4'd0;
        end else begin
            if (mem_done)
                mem_index <= mem_index + 32'd1;
            for (k = 0; k < 12; k = k + 1) begin
                if (weight_strobe[k])
                    weights[8*k +: 8] <= access_data[7:0];
                if (shift_strobe[k])
                    shift_value[k] <= access_data[3:0];
            end
            if (write_strobe[T_CTRL]) begin
                run           <= access_data[0];
                accept_enable <= access_data[1];
            end
            if (write_strobe[T_TTC_PHASE])   ttc_phase         <= access_data[1:0];
            if (write_strobe[T_RX_DELAY])    rx_delay          <= access_data;
            if (write_strobe[T_L1_LATENCY])  l1_latency        <= access_data[11:0];
            if (write_strobe[T_MASK_LOW])    lane_mask[15:0]   <= access_data;
            if (write_strobe[T_MASK_HIGH])   lane_mask[31:16]  <= access_data;
            if (write_strobe[T_DEEP_START])  deep_start        <= access_data[1:0];
            if (write_strobe[T_RATIO_CUT])   ratio_cut         <= access_data[7:0];
            if (write_strobe[T_TCLASS_LOW])  tclass[15:0]      <= access_data;
            if (write_strobe[T_TCLASS_HIGH]) tclass[31:16]     <= access_data;
            if (write_strobe[T_CAND_CUT])    cand_cut          <= access_data;
            if (write_strobe[T_MEM_SELECT])  mem_select        <= access_data[1:0];
            if (write_strobe[T_INDEX_LOW])   mem_index[15:0]   <= access_data;
            if (write_strobe[T_INDEX_HIGH])  mem_index[31:16]  <= access_data;
            if (write_strobe[T_MEM_COPY])    mem_copy          <= access_data[2:0];
            if (write_strobe[T_SPY_CTRL])    spy_ctrl          <= {access_data[8], 1'b0, access_data[6:0]};
        end
    end

    // command pulses
    always @(posedge clk120 or posedge rst) begin
        if (rst) begin
            lane_reset <= 32'd0;
            bank_arm   <= 1'b0;
        end else begin
            lane_reset <= 32'd0;
            bank_arm   <= 1'b0;
            if (write_strobe[T_RESET_LOW])  lane_reset[15:0]  <= access_data;
            if (write_strobe[T_RESET_HIGH]) lane_reset[31:16] <= access_data;
            if (write_strobe[T_BANK_ARM])   bank_arm <= access_data[0];
        end
    end

endmodule
