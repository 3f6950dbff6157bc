// Register bus slave in clk50.
// The asynchronous bus pins are synchronized, the address is taken while ALE
// is high and reused by every later strobe until the next ALE. A strobe with
// no address taken since the reset ended gets a bus error. Registers below
// 0x0100 and the DELAY_TAP and eye-scan blocks are served here, everything
// else goes to core_regs over a four-phase req/ack handshake with a 256-cycle
// time-out. RELOAD pulls the PROGRAMN line low for 64 cycles after an arm
// and a start write, so the device loads its image from flash again.
module regbus #(
    // 1 in the fallback image, read back in VERSION bit 15
    parameter FALLBACK = 0,
    parameter FLASH_TIMEOUT_BITS = 28
) (
    input  wire         clk50,
    input  wire         rst50,

    input  wire [15:0]  bus_ad_in,
    output reg  [15:0]  bus_ad_out,
    output reg          bus_ad_oe,
    input  wire         bus_ale,
    input  wire         bus_rnw,
    input  wire         bus_stb_n,
    output reg          bus_ack_n,
    output reg          bus_err_n,

    output reg          core_req,
    output reg  [15:0]  core_addr,
    output reg  [15:0]  core_wdata,
    output reg          core_rnw,
    input  wire         core_ack,
    input  wire [15:0]  core_rdata,
    input  wire         core_err,
    input  wire         core_ready,

    output reg          soft_reset,
    output reg          lost_clear,
    input  wire         pll_lock_left,
    input  wire         pll_lock_right,
    input  wire         clock_present,
    input  wire         clock_lost,
    input  wire [15:0]  clock_count,
    input  wire [4:0]   geo_addr_pins,

    output wire [32*7-1:0] delay_taps,
    output wire [4:0]   eye_lane,
    output reg          tap_write,
    output reg          rescan_write,
    output reg          eye_auto,
    input  wire [15:0]  eye_status_left,
    input  wire [15:0]  eye_status_right,

    output wire         flash_cs_n,
    output wire         flash_mosi,
    input  wire         flash_miso,

    output reg          reload_release
);

    localparam [15:0] ID_VALUE      = 16'hD17A;
    // The fallback image keeps the release it was built with.
    localparam [15:0] VERSION_VALUE = (FALLBACK != 0) ? 16'h8100 : 16'h0101;
    localparam [15:0] TAP_BASE      = 16'h0180;
    localparam [15:0] EYE_BASE      = 16'h01A0;
    localparam [15:0] EYE_CTRL      = 16'h01C0;
    localparam [15:0] RELOAD_ARM    = 16'hA5C3;
    localparam [15:0] RELOAD_START  = 16'h3C5A;

    // pin synchronizers
    wire [15:0] ad_sync;
    wire        ale_sync, rnw_sync, stb_n_sync, ack_sync;
    wire [4:0]  geo_sync;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_ad_sync
            sync_bit u_sync (.clk(clk50), .rst(rst50), .d(bus_ad_in[i]), .q(ad_sync[i]));
        end
        for (i = 0; i < 5; i = i + 1) begin : g_geo_sync
            sync_bit u_sync (.clk(clk50), .rst(rst50), .d(geo_addr_pins[i]), .q(geo_sync[i]));
        end
    endgenerate

    sync_bit u_ale_sync (.clk(clk50), .rst(rst50), .d(bus_ale), .q(ale_sync));
    sync_bit u_rnw_sync (.clk(clk50), .rst(rst50), .d(bus_rnw), .q(rnw_sync));
    sync_bit #(.RESET_VALUE(1'b1)) u_stb_sync (.clk(clk50), .rst(rst50), .d(bus_stb_n), .q(stb_n_sync));

    // The acknowledge is taken as high after a reset, so that no request is
    // raised before the core half has been seen idle.
    sync_bit #(.RESET_VALUE(1'b1)) u_ack_sync (.clk(clk50), .rst(rst50), .d(core_ack), .q(ack_sync));

    // address phase
    // The address is sampled in the second synchronized cycle of ALE, well
    // inside the 80 ns hold, so no hold time is needed after ALE falls.
    // address_taken marks that an address phase was sampled since the reset
    // ended. An address phase that falls before its second synchronized
    // cycle after the reset leaves it low.
    reg [1:0]  ale_count;
    reg [15:0] address;
    reg        address_taken;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            ale_count     <= 2'd0;
            address       <= 16'd0;
            address_taken <= 1'b0;
        end else if (ale_sync) begin
            if (ale_count != 2'd3)
                ale_count <= ale_count + 2'd1;
            if (ale_count == 2'd1) begin
                address       <= ad_sync;
                address_taken <= 1'b1;
            end
        end else begin
            ale_count <= 2'd0;
        end
    end

    // strobe qualification
    // A strobe that is already low when the reset ends belongs to an access
    // cut by the reset, so it is answered with a bus error and not served,
    // as is a strobe before the first address taken after the reset.
    reg       stb_seen;
    reg       stb_armed;
    reg [1:0] settle;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            stb_seen  <= 1'b0;
            stb_armed <= 1'b0;
            settle    <= 2'd0;
        end else begin
            stb_seen <= !stb_n_sync;
            if (settle != 2'd3)
                settle <= settle + 2'd1;
            if (stb_n_sync && settle == 2'd3)
                stb_armed <= 1'b1;
            else if (stb_seen)
                stb_armed <= 1'b0;
        end
    end

    wire strobe = !stb_n_sync && stb_seen;

    // address classes
    wire is_local = (core_addr[15:8] == 8'h00);
    wire is_tap   = (core_addr[15:5] == TAP_BASE[15:5]);
    wire is_eye   = (core_addr[15:5] == EYE_BASE[15:5]);
    wire is_eye_ctrl = (core_addr == EYE_CTRL);
    wire is_flash = (core_addr[15:4] == 12'h001);

    wire [15:0] flash_rdata;
    wire        flash_err, flash_busy;
    reg         reload_armed;

    // local registers
    reg  [6:0]  tap [0:31];
    reg  [15:0] local_rdata;
    reg         local_err;

    always @(*) begin
        local_rdata = 16'd0;
        local_err   = 1'b0;
        case (core_addr[7:0])
            8'h00: begin local_rdata = ID_VALUE;      local_err = !core_rnw; end
            8'h01: begin local_rdata = VERSION_VALUE; local_err = !core_rnw; end
            8'h02: local_rdata = {15'd0, soft_reset};
            8'h03: local_rdata = {11'd0, clock_lost, clock_present, pll_lock_right,
                                  pll_lock_left, core_ready};
            8'h04: begin local_rdata = {11'd0, geo_sync}; local_err = !core_rnw; end
            8'h05: begin local_rdata = clock_count;   local_err = !core_rnw; end
            8'h06: begin
                local_rdata = {14'd0, !reload_release, reload_armed};
                local_err   = !core_rnw && core_wdata == RELOAD_START && (!reload_armed || flash_busy);
            end
            default: local_err = 1'b1;
        endcase
        if (is_flash) begin
            local_rdata = flash_rdata;
            local_err   = flash_err;
        end
    end

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_tap_out
            assign delay_taps[7*i +: 7] = tap[i];
        end
    endgenerate

    assign eye_lane = core_addr[4:0];

    // access sequencer
    localparam [2:0] S_IDLE      = 3'd0,
                     S_DECODE    = 3'd1,
                     S_CORE_WAIT = 3'd2,
                     S_CORE_REQ  = 3'd3,
                     S_DRIVE     = 3'd4,
                     S_HOLD      = 3'd5;

    reg [2:0]  state;
    reg [8:0]  timer;
    reg [2:0]  gap;
    reg [15:0] reply_data;
    reg        reply_err;
    integer    k;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            state      <= S_IDLE;
            timer      <= 9'd0;
            gap        <= 3'd7;
            core_req   <= 1'b0;
            core_addr  <= 16'd0;
            core_wdata <= 16'd0;
            core_rnw   <= 1'b1;
            reply_data <= 16'd0;
            reply_err  <= 1'b0;
            bus_ad_out <= 16'd0;
            bus_ad_oe  <= 1'b0;
            bus_ack_n  <= 1'b1;
            bus_err_n  <= 1'b1;
            soft_reset <= 1'b0;
            lost_clear <= 1'b0;
            tap_write  <= 1'b0;
            rescan_write <= 1'b0;
            eye_auto   <= 1'b1;
            for (k = 0; k < 32; k = k + 1)
                tap[k] <= 7'd0;
        end else begin
            lost_clear <= 1'b0;
            tap_write  <= 1'b0;
            rescan_write <= 1'b0;
            if (!core_req && gap != 3'd0)
                gap <= gap - 3'd1;

            case (state)
                S_IDLE: begin
                    if (strobe) begin
                        core_addr  <= address;
                        core_wdata <= ad_sync;
                        core_rnw   <= rnw_sync;
                        timer      <= 9'd0;
                        state      <= stb_armed && address_taken ? S_DECODE : S_DRIVE;
                        reply_data <= 16'd0;
                        reply_err  <= 1'b1;
                    end
                end

                S_DECODE: begin
                    state <= S_DRIVE;
                    if (is_local) begin
                        reply_data <= core_rnw ? local_rdata : 16'd0;
                        reply_err  <= local_err;
                        if (!core_rnw && !local_err) begin
                            if (core_addr[7:0] == 8'h02)
                                soft_reset <= core_wdata[0];
                            if (core_addr[7:0] == 8'h03)
                                lost_clear <= core_wdata[4];
                        end
                    end else if (!core_ready) begin
                        reply_data <= 16'd0;
                        reply_err  <= 1'b1;
                    end else if (is_tap) begin
                        reply_data <= core_rnw ? {9'd0, tap[core_addr[4:0]]} : 16'd0;
                        reply_err  <= 1'b0;
                        if (!core_rnw) begin
                            tap[core_addr[4:0]] <= core_wdata[6:0];
                            tap_write <= 1'b1;
                        end
                    end else if (is_eye) begin
                        reply_data <= core_rnw ? (core_addr[4] ? eye_status_right : eye_status_left) : 16'd0;
                        reply_err  <= 1'b0;
                        if (!core_rnw)
                            rescan_write <= core_wdata[0];
                    end else if (is_eye_ctrl) begin
                        reply_data <= core_rnw ? {15'd0, eye_auto} : 16'd0;
                        reply_err  <= 1'b0;
                        if (!core_rnw)
                            eye_auto <= core_wdata[0];
                    end else begin
                        state <= S_CORE_WAIT;
                    end
                end

                // Wait for the core half to be idle and for the request line
                // to have been low long enough for clk120 to see it.
                S_CORE_WAIT: begin
                    timer <= timer + 9'd1;
                    if (!core_ready || timer[8]) begin
                        reply_data <= 16'd0;
                        reply_err  <= 1'b1;
                        state      <= S_DRIVE;
                    end else if (!ack_sync && gap == 3'd0) begin
                        core_req <= 1'b1;
                        state    <= S_CORE_REQ;
                    end
                end

                // core_rdata and core_err are taken without a synchronizer,
                // which is safe while they hold under the acknowledge. The
                // core reset clears them at once, while ack_sync can show the
                // old acknowledge for two more cycles. The monitor drops
                // core_ready in the cycle that starts the reset, so an
                // acknowledge seen without core_ready ends in a bus error.
                S_CORE_REQ: begin
                    timer <= timer + 9'd1;
                    if (ack_sync && core_ready) begin
                        reply_data <= core_rnw ? core_rdata : 16'd0;
                        reply_err  <= core_err;
                        core_req   <= 1'b0;
                        gap        <= 3'd7;
                        state      <= S_DRIVE;
                    end else if (!core_ready || timer[8]) begin
                        reply_data <= 16'd0;
                        reply_err  <= 1'b1;
                        core_req   <= 1'b0;
                        gap        <= 3'd7;
                        state      <= S_DRIVE;
                    end
                end

                // read data goes out one cycle ahead of the acknowledge
                S_DRIVE: begin
                    bus_ad_out <= reply_data;
                    bus_ad_oe  <= core_rnw;
                    state      <= S_HOLD;
                end

                S_HOLD: begin
                    if (stb_n_sync) begin
                        bus_ack_n <= 1'b1;
                        bus_err_n <= 1'b1;
                        bus_ad_oe <= 1'b0;
                        state     <= S_IDLE;
                    end else begin
                        bus_ack_n <= 1'b0;
                        bus_err_n <= !reply_err;
                    end
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    // configuration flash
    flash_spi #(.TIMEOUT_BITS(FLASH_TIMEOUT_BITS)) u_flash (
        .clk50(clk50), .rst50(rst50),
        .access(state == S_DECODE && is_flash), .access_write(!core_rnw),
        .access_reg(core_addr[3:0]), .access_wdata(core_wdata),
        .access_rdata(flash_rdata), .access_err(flash_err), .busy(flash_busy),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
    );

    // reload command
    // A start is refused while a flash operation runs, because the device
    // could not read its image from a flash that is busy erasing or
    // programming. reload_release is high while the pin is released, the
    // polarity of the pad's tristate control, so no gate sits between them.
    wire reload_write = state == S_DECODE && is_local && core_addr[7:0] == 8'h06 && !core_rnw && !local_err;

    reg [11:0] arm_count;
    reg [5:0]  pulse_count;

    always @(posedge clk50 or posedge rst50) begin
        if (rst50) begin
            reload_armed   <= 1'b0;
            arm_count      <= 12'd0;
            reload_release <= 1'b1;
            pulse_count    <= 6'd0;
        end else begin
            if (reload_armed)
                arm_count <= arm_count + 12'd1;
            if (reload_armed && &arm_count)
                reload_armed <= 1'b0;

            if (!reload_release)
                pulse_count <= pulse_count + 6'd1;
            if (!reload_release && &pulse_count)
                reload_release <= 1'b1;

            if (reload_write) begin
                reload_armed <= core_wdata == RELOAD_ARM;
                arm_count    <= 12'd0;
                if (core_wdata == RELOAD_START) begin
                    reload_release <= 1'b0;
                    pulse_count    <= 6'd0;
                end
            end
        end
    end

endmodule
