# Release 1.1 with the register-bus mend: second release run, commit 4f06db8

`make release` ran on commit 4f06db8 from a fresh clone with no local
changes and a fresh build folder (`build` a link to a folder under
`/var/cache`), on card seeds 1 to 4, from 01:17 to 03:19 UTC. Its RTL is
that of commit 58a5c17 (the register-bus mend) with comments changed only;
its netlist has the same cell counts as that of the first release run of
the mend (`runs/2026-12-23-release-1.1-regbus`). The flow differs from that
run in two ways: `flow/local_constants.py` gives the constant inputs that
the packer routes local drivers (`runs/2026-12-24-local-constants`), and a
seed is stopped after 5 hours instead of 3. The release netlist was
synthesized in the same build folder at commit ef9f900 with the same RTL
and synthesis script, in 16 minutes, and the release took it by content
stamp. The machine was not the one of the first run; synthesis of the same
netlist took 62 minutes there.

All four card seeds routed, in 4,946, 4,770, 4,866 and 5,892 s of router
time (`router_progress.txt`). In the first run of the same netlist all four
stalled at a few hundred overused wires and were stopped after about
16,000 s. The two runs differ in the machine as well as in the constant
drivers, so this run does not separate the two causes.

The run ended in "RELEASE CHECKS FAILED: pnr-check, card timing". Seed 4
meets every clock; seeds 1 (committed), 2 and 3 miss clk120.

| Clock, MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Asked |
|---|---|---|---|---|---|
| clk120 | **114.8** | **113.2** | **119.6** | 121.7 | 120.26 |
| clk240 | 313.4 | 368.6 | 295.4 | 433.7 | 240.56 |
| clk50 | 94.6 | 103.7 | 91.9 | 100.3 | 50 |
| edge clocks | 233.1, 257.1 | 231.9, 224.1 | 232.7, 261.5 | 240.7, 246.6 | 120.28 |
| hold, 119,784 endpoints | none below zero | none below zero | none below zero | none below zero | |
| crossings | 14 in bounds | 14 in bounds | 14 in bounds | 14 in bounds | |
| bus read data and release spread, ns | 4.608 | 4.096 | 4.418 | 3.720 | at most 12 |

The card fills 69,750 of 83,640 logic cells (83.4%), 320 of them the local
constant drivers, and 52,221 flip-flops. Every other step passed: the
fallback image on seeds 1 and 2 (clk120 at 149.9 and 139.2 MHz), both
bitstreams and the flash image (from the committed seed, which misses), the
full-length runs, line coverage 94.7% (3,057 of 3,227 lines), the netlist
smoke case (20,117 checks passed) and the four-state run (204,549 samples,
none unknown).

## What limits it

`setup_families.txt` lists the five worst clk120 path families of each
seed. The worst on every seed is the same: a scorer's host write check,
from the kept request registers `h_shadow`, `h_active` or `h_wdata`
through the bank select and the value checks to `d_refuse`, ten LUT levels
in one cycle with 6.2 to 6.8 ns of routing. It misses by 0.395 ns on
seed 1, 0.518 ns on seed 2 and 0.043 ns on seed 3, and has 0.102 ns on
seed 4. On seed 1 a second family misses as well, by 0.334 ns: the
summer's hand-over of the pass and late counts, from `row_pass_q` through
the three-row sums and the count binning to the lanes' `f_vec` (32
endpoints, 6.82 ns of routing). On seed 3 it has 0.081 ns.

Commit bc5129a splits the host write check over two cycles. The summer
hand-over is unchanged.

Files: `release_summary.txt` (the run's summary), `router_progress.txt`,
`setup_families.txt`, `placement_seed1.png` with `placement_legend.txt`
(`tools/placement_png.py` on the routed seed 1).
