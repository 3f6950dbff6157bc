# Full card, first place and route

The whole card went through place and route once on the LFE5U-85F-8BG381,
with `nextpnr-ecp5 --placer static` on seeds 1, 2 and 3 side by side and no
allow-fail or allow-unconstrained option. The netlist was synthesized from
the work tree as it stood just before commit f0c94cf (the scorer, decode and
summer RTL in that commit are slightly newer than what was routed). Seed 2
finished routing after 74 minutes and seed 1 after about 100 minutes. Seed 3
was stopped unfinished when the next netlist was ready.

## Result

| Clock | Seed 1 | Seed 2 | Required |
|---|---|---|---|
| clk120 | 90.0 MHz | 91.0 MHz | 120 MHz, failed |
| clk240 | 398.6 MHz | 408.0 MHz | 240 MHz |
| sclk, left side | 227.0 MHz | 175.7 MHz | 120 MHz |
| sclk, right side | 200.7 MHz | 232.8 MHz | 120 MHz |
| clk50 | 143.9 MHz | 104.8 MHz | 50 MHz |

Utilization: 71,350 of 83,640 TRELLIS_COMB (85%), 42,228 FF, 1,312 RAMW,
141 of 208 DP16KD, 78 of 156 MULT18X18D, 77 I/O, both PLLs (LL and LR), two
ECLKSYNCB and two CLKDIVF. Both edge clocks were placed on the PLLs of their
own side. The slack histogram has fewer than 1,200 endpoints below zero, the
worst at -2.65 ns, and most endpoints have more than 2.7 ns of slack.

## Cause

The worst clk120 path is 10.99 ns, of which 10.41 ns is routing:

```
clk-to-q  0.40  u_link.group[0].rd_fvalid
routing   4.13  (28,43) -> (116,47)  u_link.group[1].lane[9].receiver.read_done LUT
logic     0.18
routing   6.28  (116,47) -> (16,91)  u_link.group[1].lane[11].receiver.read_done FF
```

On seed 1 the worst path (11.11 ns, 9.10 ns routing) runs inside the output
framing, from the nibble counter at (2,2) to the CRC logic at (65,3) and back
to (2,5): the unit was spread along the top edge of the die.

The link receiver keeps one copy of its skew-buffer read control per group of
eight lanes, marked `keep` on the register wires. Yosys merged the four copies
anyway, because the attribute on a wire does not stop `opt_merge` from
merging equal flip-flops, and then merged the identical read logic of lanes in
different groups. One LUT ended up feeding lanes on both sides of the die.

## Fix for the next run

- The keep attribute moves onto the process that holds the copies, which does
  keep them apart (checked on a small case: 6 flip-flops with it, 5 without).
- The bank register that feeds the six scorers gets one kept copy per scorer.
- The router changes from router1 to router2, because router1 took 74 to 100
  minutes on this netlist, most of it on congestion.
- The scorer latency is cut from 13 to 12 cycles, the receivers' from 8 to 6
  and the decode and summer are reorganized, all for the latency budget,
  which this netlist missed by about 10 cycles.

## Not checked

Hold was not analysed (nextpnr-ecp5 prints no hold figure). Paths between
the PLL clocks are not constrained by nextpnr, which lists them only as
cross-domain delays: clk120 to clk240 3.61 ns, sclk to clk120 2.47 and
2.71 ns, clk40_pll to clk120 0.91 ns. Seeds 1 and 3 did not finish.

Files: `summary_seed2.txt` (report summary), `critical_path_clk120_seed2.txt`,
`placement_seed2.png` (one colour per unit, legend in `placement_legend.txt`).
