# Constant sinks of the card before and after local constant drivers

The release netlist of commit ef9f900 (`make synth`, 16 minutes, the same
cell counts as the release run of commit 58a5c17: 43,772 LUT4, 52,221
TRELLIS_FF, 78 MULT18X18D, 145 DP16KD) was packed twice with nextpnr-ecp5
0.11.1 (`--85k --package CABGA381 --speed 8`, the card's constraints), once
as before and once with `--pre-pack flow/local_constants.py`.
`count_constant_sinks.py`, run with `--pre-place`, lists the sinks of the
two shared constant nets after packing and stops before placement. No
placement or routing was run for this record.

| | Without the script | With it |
|---|---|---|
| sinks of the shared ground net | 2,208 | 0 |
| sinks of the shared supply net | 871 | 0 |
| local constant LUTs | 0 | 320 (1,914 ground and 871 supply inputs before packing) |
| logic cells (TRELLIS_COMB) | 69,430 | 69,750 |

Ground sinks without the script, by cell and pin: multipliers RST 312,
CLK 234, CE 234, SOURCEA 78, SOURCEB 78; logic cells A 674 and C 196;
flip-flops M 245 and DI 1; distributed RAM write ports A 49 and C 49;
IOLOGIC SLIP 32; PLL control pins 24; CLKDIVF ALIGNWD 2; USRMCLK PADDT 1;
one I/O. Supply sinks: logic cells A 556; multipliers SIGNEDA 78, SIGNEDB
78, CE 78; flip-flops M 79 and DI 1; DCCA CE 1.

So 1,404 of the 3,079 routed constant sinks sit on the multipliers, in the
two DSP rows, and all of them were arcs from one LUT each. With the script
every one of them comes from a LUT of its own group.

On a small test design (one 16 by 16 multiplier, an 8-bit counter and a
set-only flag), the script moved 5 ground and 1 supply sinks to 3 local
LUTs, and the design placed, routed and packed with ecppack. On the
fallback netlist it moved 378 ground and 99 supply inputs, and after
packing the local nets had 669 sinks, the same number as the shared nets
had without it (570 and 99), so the script moves only sinks that the packer
routes.
