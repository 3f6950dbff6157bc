// Reciprocal floor(32768 / t) of the normalised total t, two columns per DP16KD
module tower_recip (
    input  wire        clk,
    input  wire [11:0] total_a,
    input  wire [11:0] total_b,
    output reg  [15:0] recip_a,
    output reg  [15:0] recip_b
);

    // The table is indexed by the total itself rather than by t, so the
    // normalising shift stays off the address path. Totals below 512 use
    // words 0 to 511, larger ones (shift of 3 or more) use 512 + total[11:3].
    function [9:0] word_of;
        input [11:0] total;
        begin
            word_of = (|total[11:9]) ? {1'b1, total[11:3]} : {1'b0, total[8:0]};
        end
    endfunction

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

    always @(posedge clk) begin
        recip_a <= recip_rom[word_of(total_a)];
        recip_b <= recip_rom[word_of(total_b)];
    end

endmodule
