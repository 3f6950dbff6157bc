# Release 1.1 with the register-bus mend: seed 4 of commit 4f06db8 again

We wanted to know whether the one layout of the mend that met every clock,
seed 4 of the second release run (`runs/2026-12-24-release-1.1-regbus-2`,
commit 4f06db8), comes back from committed files on another machine. Commit
07fcd34, on a side line of the history that the main line merges without
its changes, holds the RTL of 4f06db8,
with the scorer's host write check in one cycle, and the Makefile's
committed card seed set to 4. `SEEDS=4 tools/release.sh` ran on it from a
fresh clone with no local changes and a fresh build folder, from 01:07 to
04:08 UTC, beside other work. Synthesis took 28 minutes.

The netlist packs 69,750 logic cells and 52,221 flip-flops, as in the
second release run, and seed 4 ended on the same router line
(`1741066 | 634620 1091499 | 5 48`) after 8,172 s of router time, against
5,892 s there with a less loaded machine. Its figures are those of the
second run to the last digit:

| Check | Seed 4 |
|---|---|
| clk120 | 121.7 MHz against 120.3 (met) |
| clk240, clk50, edge clocks | 433.7, 100.3, 240.7 and 246.6 MHz (met) |
| hold | 119,784 endpoints, none below zero slack, least +0.333 ns |
| crossings | 14 pairs, none failed |
| bus read data and release spread | 3.720 ns, bound 12 ns |
| worst clk120 path family | scorer host write check (`h_active` to `d_refuse`), +0.102 ns, 10 LUT levels |

The run ended in "RELEASE CHECKS FAILED: pnr-check, card timing", because
`pnr-check` asks for a second meeting seed and no other seed was run; in
the second release run seeds 1 to 3 of the same RTL missed clk120 at 114.8,
113.2 and 119.6 MHz. The fallback image (seeds 1 and 2, clk120 at 149.9
and 139.2 MHz), the flash image, the full-length runs, coverage (94.7%,
3,057 of 3,227 lines), the netlist smoke case (20,117 checks) and the
four-state run (204,549 samples, none unknown) passed.

So place and route is repeatable here from committed files, seed by seed,
and commit 07fcd34 is the release image: its committed seed meets every
clock, hold and crossing bound and the bus budget. It does not meet the
requirement's second seed, because seeds 1 to 3 of its RTL missed in the
earlier run. The floorplan, the timing-line and bus figures of the
interface and the specification's clk120 and fill figures are those of this
run.

Files: `release_summary.txt`, `placement_seed4.png` with
`placement_legend.txt` (`tools/placement_png.py` on the routed seed 4).
