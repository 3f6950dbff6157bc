# Full-length runs: one orbit on every lane, readout at the accept limit

`make fullrun` plays two long cases through the card testbench in Verilator
and judges each run with `tools/fullrun_check.py`. Both cases pass on the
RTL of commit 1a7a4e8 (`1a7a4e8da5f2af492e9b1cb97caa242bb7c25f17`) with
the work tree as it stood at 20:50 UTC, where `git status --short rtl/` gave:

```
 M rtl/avocado_top.v
 M rtl/lane_rx.v
 M rtl/link_rx.v
 M rtl/overlap_rank.v
 M rtl/regbus.v
 M rtl/rx_phy.v
 M rtl/tower_decode.v
 M rtl/tower_recip.v
 M rtl/tower_table.v
 M rtl/window_summer.v
?? rtl/eye_scan.v
?? rtl/fallback_top.v
?? rtl/flash_spi.v
```

The RTL was changing while we ran, so we copied the work tree into the build
folder and ran `make fullrun` in the copy. `rtl_sha256.txt` holds the hash
of every RTL file of that copy. We ran it twice, once with the testbench and
model of the work tree and once with those of the commit.

## Cases

| Case | Slot | RX_DELAY | L1_LATENCY | TTC_PHASE | Cycles | Checked events | Accepts |
|---|---|---|---|---|---|---|---|
| `orbit` | 0 | 90 | 51 | 1 | 17,100 | 725 | 4 |
| `readout_rate` | 5 | 80 | 150 | 2 | 810,000 | 44,775 | 1,008 |

`orbit` runs all 32 lanes, with the skew spread over the whole window
(lane 0 on time, lane 31 96 bits early), from event 1 of the first orbit
through the second BC0 at timeline crossing 4864 to event 131 of the next
orbit. Every event number from 0 to 593 is checked, as is the step from
event 593 to event 0. Each block of the region holds a deep tower, and the
16-tree ladder ensemble makes it win its block, so 440 of the 725 events
carry eight candidates. Accepts on event 297 and on events 592 to 594 put
records for crossings 1782, 3552, 3558 and 0 on the readout lane.

`readout_rate` takes 1,008 accepts in 126 bursts of eight consecutive
events, 75.8 orbits in all, on regions of every kind the model generates
(random, noise with showers, empty and saturated) and 16 full-depth trees.
The leaky bucket of the accept rule adds 800 per accept, leaks 3 per
crossing and holds 6,400, so it allows 150 kHz. A burst starts on the first
event at which all eight accepts fit, with the bucket at 126 or less. The
eighth accept then brings it to 6,384 to 6,400 (exactly 6,400 in 13
bursts), after 6,274 in the first burst, which starts from an empty bucket.
After the first, bursts come 355 or 356 events apart, which gives
150.02 kHz from the first burst start to the last.
`tools/fullrun_check.py bursts --count 1008` writes the list in the case
file.

We chose bursts over the bucket's greedy pattern (accept whenever it fits)
after running both through the model's derandomizer. The greedy pattern
gives one burst and then single accepts 44 events apart, which a 39-frame
record clears long before the next one, so 0.22 records wait on average.
The bursts keep the readout lane busy for 312 of every 356 events, with 3.5
records waiting on average. Both patterns reach 7 records waiting at an
accept, and busy needs 10.

## Checks

The testbench compares all six output lanes frame by frame with the model.
`tools/fullrun_check.py` then reads its log and the vectors and fails unless
the testbench exited cleanly with no error line, passed exactly as many
frames as the vectors hold (so no frame went unchecked), sent every frame at
36 cycles and read back `ACCEPT_COUNT` and a zero `TRUNC_COUNT`. For
`orbit` it also requires every event number and the orbit wrap. For
`readout_rate` it decodes the timing line and requires at least 1,000
accepts for this card, bursts of exactly eight, no accept beyond the
bucket, at least 149.5 kHz, and a whole record of 39 frames for every
accept with its own accept number and none truncated. `tb/busy_watch.v` is
bound into the testbench and counts every rise of the busy pin from the
start of the timeline, and the check requires it to report none.

The testbench's vector memories hold 262,144 cycles by default, so the
target builds it with `-GMAX_CYCLES=1048576`.

## Results

```
== readout_rate
build/fullrun/readout_rate/vectors: 810000 cycles, 19566 config ops, 13 run ops, 44775 checked events, 1008 accepts
frames passed, failed                    268634, 0
bus accesses passed, failed              19580, 0
frame starts at latency 36               44776 of 44776
busy asserted                            0
highest bucket level                     6400 of 6400
bursts, sizes                            126, 8
accept rate, burst start to burst start  150.02 kHz (bucket 150.0 kHz)
whole records on the readout lane        1008 of 1008
most records waiting at an accept        7
PASS
```

| | Longest run before (`full`) | `orbit` | `readout_rate` |
|---|---|---|---|
| Timeline cycles | 22,200 | 17,100 | 810,000 |
| Frames compared | 6,033 | 4,056 | 268,634 |
| Events with eight candidates | 0 | 440 | 0 |
| Accepts | 23 | 4 | 1,008 |
| Bursts of eight at the bucket limit | 1 | 0 | 126 |
| Result | 1 frame fails (below) | pass | pass |

| Step | Work-tree testbench | Committed testbench |
|---|---|---|
| `orbit` vectors | 4 s | 3 s |
| `orbit` testbench, with build | 302 s (build 143 s) | 270 s (build 91 s) |
| `readout_rate` vectors | 195 s | 162 s |
| `readout_rate` testbench | 302 s (build reused) | 437 s (build 103 s) |
| `make fullrun` | 13 min 24 s | 14 min 35 s |

Model generation of `readout_rate` peaks at 1.6 GB. The Verilator build uses
two threads and the simulation one. The `orbit` simulation takes about
160 s, most of it in the configuration over the register bus, and the
793,000 further timeline cycles of `readout_rate` add about 140 s.

`checks.txt` holds the full output of every run listed here.

## Failures and a negative run

On the earlier state (commit fc7caf6 with the work tree of 20:22 UTC) the
work-tree testbench failed one bus access in both cases, at the first
`GLOBAL_STATUS` poll after the reset pin, while every frame passed:

```
ERROR: local register answered later than 5 clk50 cycles after the synchronized strobe, access at 0x0003 at 5285.0 ns
```

The committed testbench passed both cases on that RTL, and the state above
no longer shows the failure. The busy watch then reported in a final block,
which `$fatal` skips, so the check also failed on a missing busy line. It
now reports when the timeline ends.

To see the checks fail, we ran the `overflow` case (20 accepts in a row)
through the same target with `--busy`. The testbench passed its 3,954
frames, and the check failed as it should:

```
FAIL: 1 error lines, first: ERROR: busy asserted at 10486505.0 ns
FAIL: busy asserted 1 times
FAIL: accept pattern overflows the leaky bucket
FAIL: 4 accepts without a whole record in the timeline
FAIL: 19 records waiting reaches the busy level
FAIL: TRUNC_COUNT is not read back as 0
```

The `full` case, run on the same RTL, still fails on the readout lane:

```
ERROR: lane 5 frame at cycle 14257: nibble 11 is 8, expected 0
```

That frame is the header of accept 14 (crossing 1882), and the bit is
records-waiting bit 0, 7 in the model and 6 from the card. The accept is
sampled in cycle 10000, 9 cycles after the reference arrival of the event
whose readout frame carried the trailer of accept 7. The specification
holds a record until 10 cycles after that arrival, so the model still
counts it and the card has already let it go. In `readout_rate` every
accept is sampled 12 cycles after a reference arrival, so this boundary is
not exercised there.

## Not checked

- The busy pin is watched only from the start of the timeline, after the
  configuration.
- Both cases run on nominal clocks, with no lane errors and no bank swap
  after the first orbit starts.
- With 39-frame records no legal pattern we tried got past 7 records
  waiting, so the derandomizer's 16 records and the busy level were not
  approached.

## Repeated on commit 89c8721

`make fullrun` was run again on commit 89c8721, from a clean worktree,
after the timing changes of runs 7 and 8 and the smaller scorers and
receivers. Both cases pass with the same figures as above: one orbit with
4,056 result frames and 426 readout frames, every frame start at 36 cycles
and 594 event numbers checked; 1,008 accepts at 150.02 kHz, 268,634 frames
and 1,008 whole readout records, none lost, busy never raised and at most 7
records waiting. The testbenches took 386 s and 399 s, the `readout_rate`
vectors 171 s.
