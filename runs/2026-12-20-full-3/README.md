# Full card, third place and route: router1 on the second netlist

The second netlist (synthesized at 17:49 from the work tree of commit
2231abd, flattened; see `runs/2026-12-20-full-2`) was placed with
`--placer static` and routed with router1, the default, on seeds 1 to 4 side
by side, after router2 had not converged on it. Seeds 1, 2 and 4 finished
(seed 2 routed in 2,939 s). Seed 3 was still routing when this record was
written, and its result is not reported. No allow-fail or allow-unconstrained option was used.

## Result

| Clock | Seed 1 | Seed 2 | Seed 4 | Required | Run 1, seed 2 |
|---|---|---|---|---|---|
| clk120 | 105.2 MHz | 103.5 MHz | 120.8 MHz | 120 MHz | 91.0 MHz |
| clk240 | 361.9 MHz | 237.0 MHz | 227.0 MHz | 240 MHz | 408.0 MHz |
| sclk, left side | 220.0 MHz | 237.9 MHz | 219.0 MHz | 120 MHz | 175.7 MHz |
| sclk, right side | 245.0 MHz | 213.7 MHz | 223.6 MHz | 120 MHz | 232.8 MHz |
| clk50 | 66.0 MHz | 65.4 MHz | 75.8 MHz | 50 MHz | 104.8 MHz |

clk120 meets 120 MHz on seed 4 only, and clk240 on seed 1 only, so no seed
meets every clock. On seed 1 the clk120 to clk240 crossing is 4.57 ns,
beyond its 4.17 ns bound, and `tools/crossings.py` fails it.

Utilization: 73,855 of 83,640 TRELLIS_COMB (88%), 39,686 FF, 1,315 RAMW, 141
DP16KD, 78 MULT18X18D, 77 I/O, 2 EHXPLLL (LL and LR), 2 ECLKSYNCB, 2 CLKDIVF.
On seed 2 fewer than 552 endpoints have negative slack, the worst -1.33 ns.
On seeds 2 and 4 every clock crossing is inside its bound (`crossings_seed*.txt`, checked by
`tools/crossings.py`), for example clk120 to clk240 at 3.21 ns against
4.17 ns and sclk to clk120 at 2.42 and 2.48 ns against 8.33 ns.

## Causes

clk120 (9.66 ns, 8.44 ns of it routing): the synchronous core reset is one
register at (123,37), and its route to the lane receivers at (5,88) takes
7.05 ns before three levels of reset logic.

```
clk-to-q  0.40  core_rst
routing   7.05  (123,37) -> (5,88)  u_link.group[1].lane[10].receiver ...
logic     0.18 + 0.18 + 0.18, routing 1.40, setup 0.29
```

clk240 (4.22 ns on seed 2 and 4.41 ns on seed 4, all routing): the register
stage added before each ODDRX1F, which makes the output latency a whole number of cycles, was
placed away from its pin, and the route from it into the I/O logic of
`tx_p[3]` takes 4.22 ns against the 4.17 ns period.

The link read-control copies and the per-scorer bank registers, the fixes
from run 1, did not show up among the worst paths.

## Next fixes

- A reset tree: one kept, registered copy of the core reset per unit and per
  group of lanes, so no reset net crosses the die in one cycle.
- Keep the output serializers' last register in the I/O logic, or drop it
  and take the half-cycle through the load phase instead, leaving the
  clk120 to clk240 crossing with half a period (3.21 ns used of 4.17 ns).
- The device is 88% full in logic cells, which lengthens every route; the
  scorers' feature selects and the link receivers are the places to save.

On seed 4 the worst clk120 path starts at a left receiver's output at
(3,52) and ends in its lane's CRC logic at (25,87).

Files: `summary_seed*.txt`, `crossings_seed*.txt`,
`critical_path_clk120_seed*.txt`, `slack_histogram_seed*.txt`,
`placement_seed2.png` (one colour per unit, legend in
`placement_legend.txt`).
