# Scorer and receiver logic, packed card at 79.1%

The packed card held 69,017 logic cells (82.5%), above the 80.8% that the
specification allows the release ("Resources", "Fill"). Most of the excess
sat in the scorers and the link receivers, and much of it was logic that the
slices can absorb: muxes ahead of registers, full adders in LUT4 where carry
chains fit, and a shifter that Yosys built from an indexed write. We changed
those places without a change of result bit, latency, intake schedule or
register map, and measured each unit alone (`flow/synth.tcl` with `TOP` set,
`synth_ecp5 -nowidelut`) and the card with `make pack` (flattened synthesis,
`nextpnr-ecp5 --pack-only`). The "before" figures come from commit 9255492,
the "after" figures from the same tree with the changes below.

## Changes

| Change | Where | Saving, unit alone |
|---|---|---|
| Leaves in four 16-word RAMs, all read into registers, bank and compare picked by two LUT4 and a PFUMX per bit | `tree_pipe` | 14 LUT4 per tree |
| Leaf sums in pairs on carry chains (`leaf_add`, kept as a module) | `scorer` | 103 LUT per scorer, counting two per CCU2C |
| Port B features as a two-stage copy of the port A choice | `scorer` | 67 LUT4 per scorer |
| One clock enable per entry of the phase-compensation buffer | `rx_phy` | 250 LUT4 per side |
| Frame count and good-frame count cleared by the synchronous reset | `lane_rx` | 12 LUT4 per lane |

The port B copy holds because a window at stage 3 or 7 was at stage 1 or 5
two cycles before and no two entries are four cycles apart.

One more change was tried and taken out. The root feature waited in its own
register, and the port B comparator chose between it and the level 2 feature
inside the carry chain, each CCU2C half taking the threshold, the select and
both candidates (16 LUT4 per tree alone). The primitive compare passed an
exhaustive check against `x > h` over all 2^25 inputs, alone and as a
synthesized netlist, and the scorer testbench passed with it in the RTL.
The synthesized scorer failed the same testbench, though (23,241 of 38,881
windows), and `make netlist-smoke` on that card failed 181 of 467 frames,
the candidates of output lanes 0 to 2. With the compare left to Yosys the
synthesized scorer passes, so the compare went back to its earlier form. The
cause was not found.

## Result

| Unit alone | LUT4 | CCU2C | FF | DPR16X4 | PFUMX |
|---|---|---|---|---|---|
| tree_pipe | 205 → 191 | 15 | 185 → 209 | 12 | 48 → 60 |
| scorer | 3,770 → 3,250 | 276 → 348 | 4,054 → 4,391 | 192 | 768 → 960 |
| lane_rx | 160 → 148 | 11 | 89 | 3 | 0 |
| link_rx (32 lanes) | 5,076 → 4,687 | 356 → 358 | 2,924 | 96 | 0 |
| rx_phy (one side) | 923 → 673 | 35 → 32 | 532 | 10 | 0 |

On the CI netlist, which keeps the hierarchy, one scorer went from 4,383 to
4,008 LUTs (LUT4 plus two per CCU2C), the six from 26,298 to 24,048, and the
receivers with their PHY from 7,715 to 6,909.

| Card, `make pack` | Before | After |
|---|---|---|
| TRELLIS_COMB | 69,017 (82.5%) | 66,161 (79.1%) |
| TRELLIS_FF | 44,593 | 46,615 |
| TRELLIS_RAMW | 1,331 | 1,331 |
| DP16KD | 145 | 145 |
| MULT18X18D | 78 | 78 |

Out of context at 160 MHz (`make ooc`, seeds 1 and 2), every changed unit
that the target covers is faster than before. The scorer, which the target
does not list, was run the same way.

| Unit | Before, MHz | After, MHz |
|---|---|---|
| lane_rx | 218.2, 215.7 | 227.9, 222.6 |
| link_rx | 181.3, 188.5 | 191.5, 189.1 |
| scorer | 174.9, 175.9 | 176.4, 176.6 |

The scorer's worst path is the node block RAM output into the record
registers on both seeds, before and after, about 5.7 ns of which 0.18 ns is
logic.

```
scorer           3250    348   4391    192   16     0  1: 176.4, 2: 176.6
  seed 1: 5.67 ns, 0.18 ns logic, 5 steps, tree[1].pipe.nodes.0.0 -> tree[1].pipe.h_b_TRELLIS_FF_Q_4
```

## Checks

The unit testbenches of the scorer, link receivers and eye scan passed
(`tb/unit/run_all.sh` with scorer, tree_pipe, link_rx, lane_rx and eye_scan:
314 passed, 0 failed), as did the PHY smoke testbench (7 passed). The
scorer testbench also passed on the scorer synthesized alone with
`flow/synth.tcl` and written out as a netlist (38,881 windows, 49 passed),
which is the check that caught the carry-chain compare. The card cases
passed bit-exact with every frame at 36 cycles: smoke (467 frames, 20,045
checks), lanes (3,816, 23,149), swap (4,112, 23,781), eight (464, 20,042)
and resets (5,276, 24,988). `make lint` and `make xcheck` (3,530 samples, no
unknown control output) passed.

## Not run

The card was not placed and routed, so clk120 on the full device, hold and
the crossing bounds are unchecked with these changes. `make netlist-smoke`
was not repeated on the final netlist, the coverage table was not repeated,
and the other card cases (bus, spy, errors, overflow) were not run.

Files: `summary_before.txt`, `summary_after.txt` (`tools/ooc_check.py`),
`pack_before.txt`, `pack_after.txt` (nextpnr utilisation).
