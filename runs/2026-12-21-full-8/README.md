# Full card, eighth place and route: every clock met on seeds 1 to 4

Commit 1a2b848, built from a clean worktree and a fresh build folder, placed
with `--placer static` and routed with router1 on seeds 1 to 6 side by side,
no allow-fail or allow-unconstrained option. Against run 7 it has the three
fixes that runs 6 and 7 name: the register read multiplexer of `core_regs`
in two registered stages, the output framing's CRC fed from the shift
register and the running whitening alone, and the spy memory's frame
increment registered.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 | Seed 6 | Required |
|---|---|---|---|---|---|---|---|
| clk120 | 122.0 | 122.9 | 126.3 | 120.8 | 115.7 | 116.0 | 120 MHz |
| clk240 | 372.2 | 419.3 | 446.0 | 401.0 | 465.5 | 438.6 | 240 MHz |
| sclk, left | 197.7 | 215.1 | 168.5 | 222.1 | 229.8 | 240.5 | 120 MHz |
| sclk, right | 217.7 | 234.7 | 240.1 | 180.9 | 219.5 | 219.9 | 120 MHz |
| clk50 | 77.6 | 94.3 | 86.2 | 89.0 | 100.4 | 72.9 | 50 MHz |

Seeds 1 to 4 meet every clock. On each of them and on seeds 5 and 6 the hold
check found no endpoint below zero slack among 110,825, and every one of the
14 domain pairs is inside its upper bound, with the lower bounds of the
related-clock crossings met. `make pnr-check SEED=1` passes on these runs.
Router1 took 5,400 to 8,350 s per seed with six seeds and other work on the
machine.

Utilization (seed 1): 68,992 of 83,640 logic cells (82.5%), 44,702 FF,
1,331 RAMW, 145 DP16KD, 78 MULT18X18D, 38 IOLOGIC. The cells per unit are in
`placement_legend.txt`; the specification compares the units' LUTs with the
estimates ("Resources").

## Causes

Seed 5 misses clk120 in the accept path. The frame start is decoded from the
input registers and then routed 3.67 ns across the die to the slot flags,
which sit beside the accept decode:

```
clk-to-q  0.40  u_accept.in_fc                   (62,68)
routing   1.44  frame_start LUT                  (51,61)
routing   3.67  slot flag logic                  (6,28)
setup           u_accept.payload_ok              8.64 ns against 8.33
```

Commit 02c1d77 registers the frame-cycle decodes with the input and gives
the slot flags their own copy of the frame start.

Seed 6 misses clk120 at 116.0 MHz on the spy memory's playback address. The
last-frame compare of the spy frame count (a register of `core_regs`, at
(78,44)) against the frame count feeds the address mux of the block RAMs at
(44,70), 8.62 ns with 6.97 ns of routing; the same compare from the frame
count side follows at 8.51 ns. The fix is to register the compare, which is
used only at fc 16 and 17, long after the frame count last changed.

The seeds that meet have little margin. The worst families behind
nextpnr's path (`setup_paths_clk120_seed*.txt`, `make setup-paths`) are the
eye-centring probe's count enable from the receivers' check flags (0.055 ns
on seed 4), a PHY nibble into its receiver's frame check (0.134 ns on seed
1) and the frame counter into the link read control (0.414 ns on seed 3).
Commit e2b6d7b registers the probe's checks, gives each output lane its own
copy of the frame's event number for the result compare, and takes the
accept crossing through two adders instead of three.

## Other attempt

Router2 was tried on the netlist of run 7 (seed 1, and seed 2 with
`--tmg-ripup`), four threads each. It did not converge: the overused wires
went from 40,026 to 33,177 in eight iterations on seed 1 and from 29,906 to
28,458 on seed 2, and both runs were stopped.

## Not run

The fallback image was not placed and routed with this commit
(`runs/2026-12-21-fallback` has it on commit 89c8721).

Files: `summary_seed*.txt` (`tools/pnr_summary.py`), `critical_path_*`,
`hold_seed*.txt` (`make hold`), `crossings_seed*.txt`,
`setup_paths_clk120_seed*.txt`, `placement_seed3.png` with
`placement_legend.txt`.
