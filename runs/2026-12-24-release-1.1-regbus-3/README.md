# Release 1.1 with the register-bus mend: third release run, commit bc5129a

`make release` ran on commit bc5129a from a fresh clone with no local
changes and a fresh build folder (`build` a link to a folder under
`/var/cache`), on card seeds 1 to 4, from 03:17 to 05:52 UTC. Its RTL is
that of the second release run (`runs/2026-12-24-release-1.1-regbus-2`,
commit 4f06db8) with the scorer's host write check split over two cycles,
and its flow is the same, with the local constant drivers. Synthesis took
21 minutes. A CI run of the same commit ran beside it from 03:17 to 03:55.

Seeds 1 and 4 routed, in 6,867 and 4,928 s of router time. Seeds 2 and 3
were stopped by hand at 05:36, after about 6,300 s of router time, with
62,712 and 54,510 overused wires left, because they could not have
finished in the time left for the run (`router_progress.txt`). Routing was slower
than in the second run on every seed (4,770 to 5,892 s there).

The run ended in "RELEASE CHECKS FAILED: hold, pnr-check, setup-paths, card
timing". No seed meets clk120. Hold, `pnr-check` and `setup-paths` fail
also because seeds 2 and 3 have no routed design.

| Clock, MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 | Asked |
|---|---|---|---|---|---|
| clk120 | **112.4** | stopped | stopped | **118.3** | 120.26 |
| clk240 | 384.6 | | | 457.5 | 240.56 |
| clk50 | 108.2 | | | 109.6 | 50 |
| edge clocks | 240.3, 254.1 | | | 240.8, 260.3 | 120.28 |
| hold, 119,970 endpoints | none below zero | | | none below zero | |
| crossings | 14 in bounds | | | 14 in bounds | |
| bus read data and release spread, ns | 5.340 | | | 4.386 | at most 12 |

The card fills 69,797 of 83,640 logic cells (83.4%), 320 of them local
constant drivers, and 52,317 flip-flops. The other steps passed: the
fallback image on seeds 1 and 2 (clk120 at 149.9 and 139.2 MHz), both
bitstreams and the flash image (from the committed seed, which misses),
the full-length runs, line coverage 94.8% (3,069 of 3,239 lines), the
netlist smoke case (20,117 checks passed) and the four-state run (204,549
samples, none unknown).

## What limits it

`setup_families.txt` lists the five worst clk120 path families of the two
routed seeds. The scorer's host write check, the worst family on every
seed of the second run, is not among them. On seed 1 the worst is the core
registers' decode of a register write into the clock enable of
`lane_mask` (32 endpoints, seven LUT levels, 7.24 ns of routing, 0.584 ns
short), and the summer's hand-over of the pass and late counts, now into
the lanes' slot registers, misses by 0.128 ns. On seed 4 the frame
counter's event number reaches the link's `rd_event0` flags through LUTs
named after output framing's delay line, which points to logic that
synthesis shares between the two units (not checked with `make
shared-logic`; four
LUT levels, 7.34 ns of routing, a hop of 3.59 ns from X 21 to X 105,
0.136 ns short), and the link's `rd_number` into the receivers' `rx_ok`
misses by 0.011 ns. Each of these is a route of about 7 ns across the die
on a path of four to eight LUT levels, and each seed has different ones.

## Next fixes

These were not tried:

- `core_regs` takes the write decode of each register from a registered
  address compare, as it already does for `is_bank_arm`, so that the
  clock enables of `lane_mask` and the other registers written by the bus
  are one LUT from a flip-flop instead of seven.
- The frame counter gives the link a registered flag for the event number
  that `rd_event0` compares against, and `make shared-logic` takes the
  output framing and link pair, so that no compare is shared across the
  die.
- The summer's pass and late counts are summed over three rows before the
  row register at the decode boundary, so that the hand-over to the lanes
  starts from a sum and not from the single row flags; a register in the
  hand-over itself would take the one cycle of latency reserve.

Files: `release_summary.txt`, `router_progress.txt`,
`setup_families.txt`, `placement_seed1.png` with `placement_legend.txt`
(`tools/placement_png.py` on the routed seed 1).
