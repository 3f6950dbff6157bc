# Full card, ninth place and route: every clock met on seeds 1 and 4 at 79.1%

Commit 89c8721, built from a clean worktree and a fresh build folder, placed
with `--placer static` and routed with router1 on seeds 1 to 6 side by side,
no allow-fail or allow-unconstrained option. Against run 8 it has the next
fixes of runs 7 and 8 (a copy of the event number per output lane for the
result compare, registered eye-centring probe checks, a two-adder accept
crossing, registered frame-cycle decodes in the accept path), the tower
decode with its per-column copies, and the smaller scorers and receivers.

| Clock, MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Required |
|---|---|---|---|---|---|---|---|
| clk120 | 120.7 | 118.4 | unfinished | 121.9 | 86.0 | 115.4 | 120 |
| clk240 | 376.4 | 333.4 | | 357.5 | 344.7 | 421.9 | 240 |
| sclk, left | 255.2 | 254.5 | | 239.4 | 226.2 | 235.3 | 120 |
| sclk, right | 299.8 | 316.2 | | 236.3 | 228.3 | 298.7 | 120 |
| clk50 | 100.6 | 94.3 | | 94.8 | 74.2 | 94.7 | 50 |

Seeds 1 and 4 meet every clock, and seed 1 is the committed seed (`SEED` in
the Makefile). The hold check found no endpoint below zero slack among
111,704 on every routed seed, and all 14 domain pairs are inside their
bounds, lower bounds included. `make pnr-check SEED=1` passes, and
`make bitstream` packs seed 1 (1,757,975 bytes, not committed).

The card fills 66,195 of 83,640 logic cells (79.1%, against 68,992 in run
8), with 46,929 FF, 1,331 RAMW, 145 DP16KD and 78 MULT18X18D, inside the
80.8% that the specification derives ("Resources", "Fill"). The cells per
unit are in `placement_legend.txt`. Router1 finished seed 4 in 2,812 s,
against 5,400 to 8,350 s per seed in run 8.

## Causes

Seed 5 misses clk120 by far, at 86.0 MHz. The spy start point's next event
number is computed from the frame counter's event number through LUTs that
carry the name of the link read control's event-0 compare, so synthesis
shares them, and they sit on the other side of the die. The path crosses
twice before its carry chains:

```
clk-to-q  0.40  u_frame.fn                       (57,43)
routing   3.71  shared compare LUT               (102,72)
routing   1.55                                   (88,59)
routing   2.44  carry chains of next_crossing    (56,42)
```

Seed 2 misses at 118.4 MHz on the output framing's nibble 0. The result
compare of lane 1 goes from its event-number copy at (38,3) through the
candidate select to the nibble register beside the pins at (3,12), 2.64 ns
of the route in one hop.

Seed 6 misses at 115.4 MHz between the tower decode and the window summer.
A row's pass flags leave the decode at (21,57) and reach the summer lanes'
feature-vector logic at (86,40) in one 3.77 ns hop. The two seeds that meet
keep little margin on the same interface: seed 1's worst path is this one
at 0.050 ns of slack, and seed 4's is the decode's row energy into the pair
sums at 0.127 ns (`setup_paths_clk120_seed*.txt`).

## Next fixes

These are not in commit 89c8721 and were not placed and routed:

- The spy start point registers the next event number before its crossing,
  so the compare from the frame counter ends at a register.
- The spy playback's last-frame compare is registered (run 8 seed 6).
- The nibble-0 select of the output framing wants the result compare one
  cycle ahead, from the ranking's next-cycle result, or the nibble register
  away from the pins.
- The summer takes the decode's row pass flags and energies into a register
  on its own side before its lanes use them, which needs a cycle from the
  latency budget's reserve, or the decode keeps one kept copy per summer
  lane.

## Not run

Seed 3 did not finish routing: its router1 iterations slowed to 100 to
660 s per thousand with 320 to 520 wires still overused, and it was stopped
after 7,900 s, so it has no figure. The fallback image was routed from the same commit
(`runs/2026-12-21-fallback`).

Files: `summary_seed*.txt` (`tools/pnr_summary.py`), `critical_path_*`,
`hold_seed*.txt` (`make hold`), `crossings_seed*.txt`,
`setup_paths_clk120_seed*.txt`, `placement_seed1.png` with
`placement_legend.txt`.
