// Reciprocal floor(32768 / t) of the normalised total t of one tower, in one DP16KD
module tower_recip (
    input  wire        clk,
    input  wire [11:0] total,
    input  wire [11:0] total_registered,
    output wire [15:0] recip
);

    // The table is indexed by the total itself rather than by t, so the
    // normalising shift stays off the address path. Totals below 512 use
    // words 0 to 511, larger ones (shift of 3 or more) use 512 + total[11:3].
    // Both words are read, one on each port, and registered in the fabric.
    // The choice between them is made on the way to the multiplier's input
    // register, from the registered total, which keeps the address straight
    // from the adder and the block RAM output off any LUT.
    (* rom_style = "block" *)
    reg [15:0] recip_rom [0:1023];

    integer word, halving, t;

    initial
        for (word = 0; word < 1024; word = word + 1) begin
            t = (word < 512) ? word : 8 * (word - 512);
            for (halving = 0; halving < 5; halving = halving + 1)
                if (t >= 128)
                    t = t / 2;
            recip_rom[word] = (t == 0) ? 16'd0 : 32768 / t;
        end

    reg [15:0] small_word, large_word, small_q, large_q;
    reg        large_total;

    always @(posedge clk) begin
        small_word  <= recip_rom[{1'b0, total[8:0]}];
        large_word  <= recip_rom[{1'b1, total[11:3]}];
        small_q     <= small_word;
        large_q     <= large_word;
        large_total <= |total_registered[11:9];
    end

    assign recip = large_total ? large_q : small_q;

endmodule
