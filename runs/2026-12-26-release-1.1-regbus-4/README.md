# Release 1.1 with the register-bus mend: fourth release run, commit ba8a840

`make release` ran on commit ba8a840 from a fresh clone with no local
changes and a fresh build folder, on card seeds 1 to 4, from 03:45 UTC on.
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

The card packs 69,859 logic cells (83.5%), 318 of them local constant
drivers, and 52,489 flip-flops, against 69,797 and 52,317 on bc5129a.
`make shared-logic` passes on its netlist with the pairs `u_link:u_payload`,
`u_link:u_frame` and `u_link:u_tx_frame`.

## Result

At 06:38 UTC, after about 7,200 s of router time, no seed had finished
routing: seeds 1 to 4 had 36,594, 28,740, 14,272 and 13,996 overused wires
left, and the count was falling by 3,000 to 4,500 in ten minutes
(`router_progress.txt`). That is slower than on bc5129a, whose seeds 1
and 4 routed in 6,867 and 4,928 s. The other steps passed: the fallback
image, the full-length runs (4,061 frames of one orbit, 1,008 accepts at
150.02 kHz, busy never raised), line coverage 94.8% (3,139 of 3,310
lines), the netlist smoke case (20,117 checks) and the four-state run
(204,549 samples, none unknown, 472 frames equal to the model's).

Files: `router_progress.txt`.
