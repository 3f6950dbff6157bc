// The 32 lane receivers and the skew-buffer read control they have in common.
//
// The latest lane that can still be read has its nibble 17 on rx_nib one
// cycle after it is on rx_nib_l or rx_nib_r, and six cycles after the clk120
// cycle in which it is at the pins (P_rx, simulated with rx_phy and the ECP5
// models). Lanes may arrive up to 24 cycles earlier than that.
module link_rx #(
    parameter [9:0] LAST_EVENT = 10'd593
) (
    input  wire         clk120,
    input  wire [3:0]   rst,
    input  wire [63:0]  rx_nib_l,
    input  wire [63:0]  rx_nib_r,
    input  wire [4:0]   fc,
    input  wire [9:0]   fn,
    input  wire         fn_zero,
    input  wire         fvalid,
    input  wire [31:0]  lane_reset,
    input  wire [31:0]  lane_scan,
    output wire [127:0] rx_nib,
    output wire [31:0]  rx_ok,
    output wire [31:0]  lane_locked,
    output wire [31:0]  lane_aligned,
    output wire [31:0]  lane_check,
    output wire [31:0]  lane_check_ok
);

    localparam GROUPS = 4;
    localparam GROUP_LANES = 32 / GROUPS;

    // Read address two nibbles ahead of fc
    wire       wrap = fc >= 5'd16;
    wire [4:0] index_ahead = wrap ? fc - 5'd16 : fc + 5'd2;
    wire       slot_ahead = wrap ? !fn[0] : fn[0];
    wire       last_ahead = fc == 5'd15;

    genvar g, l;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            // One copy of the read control per group of lanes keeps the
            // fan-out of each register at eight lanes. Each copy is a kept
            // register, because Yosys merges equal flip-flops whatever the
            // attributes of their process.
            (* keep *) reg [4:0] rd_index;
            (* keep *) reg       rd_last;
            (* keep *) reg [9:0] rd_number;
            (* keep *) reg       rd_fvalid;

            always @(posedge clk120) begin
                if (rst[g]) begin
                    rd_index <= 5'd0;
                    rd_last <= 1'b0;
                    rd_number <= 10'd0;
                    rd_fvalid <= 1'b0;
                end else begin
                    rd_index <= index_ahead;
                    rd_last <= last_ahead;
                    rd_number <= fn;
                    rd_fvalid <= fvalid;
                end
            end

            for (l = g * GROUP_LANES; l < (g + 1) * GROUP_LANES; l = l + 1) begin : lane
                wire [3:0] nib_in = l < 16 ? rx_nib_l[4 * (l % 16) +: 4]
                                           : rx_nib_r[4 * (l % 16) +: 4];

                // The slot and event 0 flag start the read result terms,
                // several LUT levels deep, so every lane takes its own copy
                // next to it. From a group register the route along the edge
                // cost up to 2.9 ns.
                (* keep *) reg rd_slot;
                (* keep *) reg rd_event0;

                always @(posedge clk120) begin
                    if (rst[g]) begin
                        rd_slot <= 1'b0;
                        rd_event0 <= 1'b0;
                    end else begin
                        rd_slot <= slot_ahead;
                        rd_event0 <= fn_zero;
                    end
                end

                lane_rx #(.LAST_EVENT(LAST_EVENT)) receiver (
                    .clk(clk120),
                    .rst(rst[g]),
                    .lane_reset(lane_reset[l]),
                    .nib_in(nib_in),
                    .rd_slot(rd_slot),
                    .rd_index(rd_index),
                    .rd_last(rd_last),
                    .rd_event0(rd_event0),
                    .rd_number(rd_number),
                    .rd_fvalid(rd_fvalid),
                    .scan(lane_scan[l]),
                    .rx_nib(rx_nib[4 * l +: 4]),
                    .rx_ok(rx_ok[l]),
                    .aligned(lane_aligned[l]),
                    .locked(lane_locked[l]),
                    .check(lane_check[l]),
                    .check_ok(lane_check_ok[l])
                );
            end
        end
    endgenerate

endmodule
