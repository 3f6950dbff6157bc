# Four-state run through bring-up and traffic

The four-state run used to sample the control outputs from 2.5 to 8.5 us
after the release of `rst_n`, while the power-on count and the PLL reset
still held the core in reset. It could not see an unknown from the core, the
register bus or the data path. It now plays the smoke case in Icarus from the
release of `rst_n`: core ready, the reads of the reset values, the bring-up
accesses of the vectors, their lanes, timing line and run accesses, until the
last output frame has left.

The first attempt played every bring-up access, the 19,465 table and ensemble
words on MEM_DATA included. Icarus ran at about 0.9 us of simulated time per
second and each MEM_DATA access took 0.4 us, so the loads alone would have
taken about two and a half hours. We stopped it during the loads, and the
run now leaves the MEM_DATA accesses out.

A trial that also read MEM_DATA during the run showed x on `bus_ad` for the
two reads of ensemble words that had never been written (`read 0x00Xx`,
`0xxxxx`). That is the x of an unwritten memory word, which the device
returns as the zero of its configuration, not a register left out of the
reset, and the run no longer makes those reads. No other output was x.

| | Before | After |
|---|---|---|
| Window | 2.5 to 8.5 us, core in reset | 0.2 to 286.7 us, reset to the end of the traffic |
| Samples | 3,530 | 168,537 |
| Unknown | 0 | 0 |
| Bus accesses | none | 176, all passed |
| Output frames | none | 81 sent, none failed its check |
| Time | 3 s | 232 to 303 s on one core |

With `+force_x_ns=250000` the run reports 11 unknown samples from
250,001.4 ns, ends in `$fatal` and `run.sh` exits with 1. With
`XCHECK_TIMEOUT=60` it is stopped with status 124 and exits with 1, with no
verdict in its log.

Not covered: only 19 of the 32 lanes lock before the vectors end
(LANE_LOCK_HI 0x01FF, LANE_LOCK_LO 0x03FF). The card testbench in Verilator,
given the same accesses, read 0xC1FF and 0x03FF at 276 us, so this comes
from the short bring-up and not from an unknown. Every event therefore has
the data error and leaves with every candidate empty, and no score reaches
the pins. The table and ensemble loads are not simulated in four states.

File: `xcheck.txt` (the logs of the three runs).
