# Release 1.1 with the register-bus mend: fourth release run, commit ba8a840

`make release` ran on commit ba8a840 from a fresh clone with no local
changes and a fresh build folder, on card seeds 1 to 4, from 03:45 to
07:43 UTC.
Synthesis took 34 minutes, beside a CI run of the same commit, which passed
(750,538 checks, none failed, 2,737 s).

## Cause and fix

On commit bc5129a (`runs/2026-12-24-release-1.1-regbus-3`) each seed missed
clk120 on a different route of about 7 ns across the die, on paths of four
to eight LUT levels. Commit ba8a840 takes those paths apart without a
change of behaviour or latency:

- `core_regs` forms a write strobe per register address, registered in
  H_DECODE, so each bus-written register's clock enable is a flip-flop
  (`lane_mask` was seven levels behind the address decode).
- `bx_frame` registers `fn_zero`, which the link's `rd_event0` flags take
  (the compare `fn == 0` was shared with the link in the bc5129a netlist),
  and every lane registers its event number compares in the cycle before
  the read of the last nibble (`rd_number` to `rx_ok` was eight levels).
- The ranking's `r_valid_ahead` no longer carries its reset, and output
  framing clears its take flags through their own synchronous reset (the
  reset copy reached `take_lane` through five levels).
- The summer registers the window counts of the cut and late flags in two
  `window_count` instances a cycle early, in place of the flags' register
  between decode and summer, sends one-hot row flags to the lanes and keeps
  the frame cycle one-hot (`row_pass_q` to the lanes' slots was eight
  levels).
- The target reduction of the frame counter loads from bases registered
  beside the slot.

Counted on the synthesized units, flip-flop to flip-flop:

| Path | Levels on bc5129a (routed card) | Levels on ba8a840 (unit alone) |
|---|---|---|
| write decode to `lane_mask` clock enable | 7 | 0 (strobe flip-flop) |
| `fn` to `rd_event0` | 4 | 1 |
| `rd_number` to `rx_ok`, `read_misplaced` | 8 | none (registered compare) |
| reset copy to `take_lane` | 5 | 0 (reset pin) |
| `row_pass_q` to the summer lanes' `slot_vec` | 8 | none, counts to `slot_vec` 2 (lane 4: 3) |
| decode's `row_pass` to the count registers | 0 | 2 (late flags 3) |
| row registers to `ok_1` | 5 | 3 |

Each change passed its unit testbench (`tb_regbus` 158, `tb_tx_frame` 636,
`tb_overlap_rank` 238, `tb_link_rx` 36, `tb_ttc_frame` 41,
`tb_window_summer` 2,560 checks), the 24 card cases and the planted faults.
The old and new forms were also run side by side outside the repository:
`core_regs` for 400,000 random cycles on seven seeds, `link_rx` for 40,000
events on six seeds and the summer for 1,000,000 cycles, with no output
difference, and a Yosys bounded check of the old and new `core_regs`
found no difference in the 22 cycles after reset (the same check finds a
write to the wrong address at once). `tb_link_rx` gained a check that fails
when either event compare is tied to "in step"; it was written with the
change. `tb_window_summer` now drives the cut flags three cycles after
`row_valid`, as the card does, and fails on the new RTL with the old timing
(283 failures).

With the mend taken out of `regbus` (the strobe served without
`address_taken`), `tb_regbus` fails 2 of its 158 checks on this commit, and
with it all pass.

The card packs 69,859 logic cells (83.5%), 318 of them local constant
drivers, and 52,489 flip-flops, against 69,797 and 52,317 on bc5129a.
`make shared-logic` passes on its netlist with the pairs `u_link:u_payload`,
`u_link:u_frame` and `u_link:u_tx_frame`.

## Result

Seeds 3 and 4 routed, in 8,149 and 7,758 s of router time, and both meet
every clock: clk120 at 125.5 and 124.0 MHz, where seed 4 of bc5129a reached
118.3 MHz. None of the paths above is among their five worst clk120
families (`setup_families.txt`). These are now the decode's cut flags into
the summer's count registers (+0.346 ns on seed 3, three LUT levels, 7.04
ns of routing) and the decode's own reciprocal into its ratio multipliers
(+0.254 ns on seed 4, one level, 7.45 ns of routing).

| Check | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk120, MHz (120.26 asked) | stopped | 113.8 | **125.5** | **124.0** |
| clk240, clk50, MHz | | 417.0, 93.2 | 373.3, 104.8 | 339.8, 88.2 |
| edge clocks, MHz | | 233.0, 260.2 | 279.8, 237.9 | 251.1, 244.7 |
| hold, 120,227 endpoints | | none below zero | none below zero, least +0.289 ns | none below zero, least +0.333 ns |
| crossings | | 14 in bounds | 13 of 14 in bounds | 14 in bounds |
| bus read data and release spread, ns (12 allowed) | | 4.460 | 4.619 | 3.610 |

Seed 3 exceeds one crossing bound: its path from the lanes' lock flags
through the AND of all 32 into the status light `led[2]` takes 21.0 ns,
against the 20 ns that `tools/crossings.py` allows from clk120 to a pin
with no receiving clock (9.0 ns of it the route from X 83 to the ball).
Seed 4 meets every clock, hold and crossing bound and the bus budget.

Seed 2 routed in 10,666 s and misses clk120 at 113.8 MHz. Its worst path
is a single route of 7.28 ns from summer lane 0's `f_vec` register at
X 103, Y 4 to the root select of scorer 0's tree 7 at X 26, Y 92, then three
short levels to the register: the placer put the lane and its scorer in
opposite corners. Seed 1, the committed seed, was stopped by hand at 07:25
after 10,113 s of router time with 17,406 overused wires left, at 40 s per
1,000 iterations, because it could not have finished in the time left
(`router_progress.txt`). So the run does not sign off this RTL with seed
1. The main line commits seed 4 from commit 5504372 on.

The run ended in "RELEASE CHECKS FAILED: hold, pnr-check, setup-paths,
bitstream, flash-image, card timing, register-bus output spread on the
committed seed" (`release_summary.txt`): every step that needs the
committed seed 1 or every seed routed fails, because seed 1 has no routed
design. The other steps passed: the fallback image (clk120 at 157.2 and
173.9 MHz on its seeds 1 and 2), the full-length runs (4,061
frames of one orbit, 1,008 accepts at 150.02 kHz, busy never raised), line
coverage 94.8% (3,139 of 3,310 lines), the netlist smoke case (20,117
checks) and the four-state run (204,549 samples, none unknown, 472 frames
equal to the model's). The setup families of seeds 3 and 4 were first listed by hand with `make
setup-paths` while seeds 1 and 2 were still routing; the run's own step
listed seeds 2 to 4 again before it failed on seed 1. On seed 2 the summer
lanes' `f_vec` into the scorers misses by 0.472 ns (768 endpoints, three
LUT levels, 7.73 ns of routing), and the ranking's schedule check by 0.029
ns.

## Not done

No release run has been made with seed 4 committed on this RTL, which the
main line now does. The crossing bound of the status light `led[2]` on
seed 3 is a path from the lock flags of all 32 lanes through their AND to
the pin, and a register in front of the pin would take it off the route
(not tried). Seed 2's summer lane sits in the corner opposite its scorer;
nothing in the flow keeps the two together.

Files: `release_summary.txt`, `router_progress.txt`, `setup_families.txt`, `placement_seed4.png`
with `placement_legend.txt` (`tools/placement_png.py` on the routed seed 4).
