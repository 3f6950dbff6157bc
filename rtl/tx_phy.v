// Output serializers for the five output lanes and the readout lane.
//
// Each clk120 nibble leaves as two bit pairs through ODDRX1F on clk240, bit 0
// first. clk240 comes from the same VCO as clk120, so a toggle flop on clk120
// sampled in clk240 tells which clk240 cycle ends at a clk120 edge, and the
// nibble is loaded at that edge. One more clk240 register puts the first bit
// of a nibble at the pins exactly 2 clk120 cycles after the clk120 edge that
// presents it on tx_nib, so the output latency is a whole number of cycles.
module tx_phy (
    input  wire        clk120,
    input  wire        clk240,
    input  wire        rst,
    input  wire [23:0] tx_nib,
    output wire [5:0]  tx_p
);

    // Load phase
    // Initial values come with the configuration and keep the pins defined
    // before clk240 has run through its reset.
    reg toggle120 = 1'b0;

    always @(posedge clk120) begin
        if (rst)
            toggle120 <= 1'b0;
        else
            toggle120 <= !toggle120;
    end

    // These are related-clock paths from clk120 into clk240. nextpnr lists
    // them among its cross-domain delays without a requirement, so their delay
    // must be checked in the report against half a clk120 period (4.2 ns),
    // which is the nearest pair of edges. The data path below has a full
    // clk120 period in fact, because it loads only at the clk240 edge that
    // coincides with the next clk120 edge.
    reg rst240 = 1'b1;
    reg phase_0 = 1'b0;
    reg phase_1 = 1'b0;

    always @(posedge clk240) begin
        rst240 <= rst;
        phase_0 <= toggle120;
        phase_1 <= phase_0;
    end

    wire load = phase_0 ^ phase_1;

    // Serializers
    genvar q;
    generate
        for (q = 0; q < 6; q = q + 1) begin : lane
            reg       d0 = 1'b0;
            reg       d1 = 1'b0;
            reg [1:0] upper = 2'b00;
            reg       d0_out = 1'b0;
            reg       d1_out = 1'b0;

            always @(posedge clk240) begin
                if (rst240) begin
                    d0 <= 1'b0;
                    d1 <= 1'b0;
                    upper <= 2'b00;
                end else if (load) begin
                    d0 <= tx_nib[4 * q];
                    d1 <= tx_nib[4 * q + 1];
                    upper <= tx_nib[4 * q + 2 +: 2];
                end else begin
                    d0 <= upper[0];
                    d1 <= upper[1];
                end
            end

            always @(posedge clk240) begin
                d0_out <= d0;
                d1_out <= d1;
            end

            ODDRX1F serializer (
                .SCLK(clk240),
                .RST(1'b0),
                .D0(d0_out),
                .D1(d1_out),
                .Q(tx_p[q])
            );
        end
    endgenerate

endmodule
