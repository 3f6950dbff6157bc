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
taken about two and a half hours. We stopped it during the loads.

## Every lane locked, with the tables and the bank in place

The first version left the MEM_DATA words out, and only 19 of the 32 lanes
locked before the vectors ended (LANE_LOCK_HI 0x01FF, LANE_LOCK_LO 0x03FF).
Every event had the data error, so no candidate or score reached the pins.
A trace of the eye engines showed why. Until the traffic starts every lane is
dark, so it hunts between the search taps (64, 32, 96, one lane per side at
a time). The DELAY_TAP writes of the configuration (tap 0 for every lane)
then found the lanes near tap 96, and the engine of each side moved them to
tap 0 one after the other, 3.9 us each, from 214.8 us to 276.9 us. Lanes 10 to 15 and 25 to 31 reached tap 0 too late to align before
the only event 0 of the traffic. The MEM_DATA loads of the card testbench
give the engines that time.

The testbench now writes the manual taps of the configuration right after
the reads of the reset values, and starts the traffic no earlier than 88 us
(16 moves of 5.5 us, Interface, "Input delays") after the last of
them. The table words and words 2 to 63 of every tree of the shadow bank sit
in block RAM, and the testbench places them in the memories before the
release of `rst_n`, with every other word at 0 as the device holds it after
configuration. The root records (words 0 and 1 of each tree) and the tree
count are registers, so they still go over the bus, as do the read-backs
of the tables and the bank and every other bring-up access. With the lanes
locked as the model expects, the run accesses are checked as in the card
testbench (the MEM_DATA reads included), and every output nibble that the
model checks is compared on all six lanes.

```
core ready 171.2 us after the release of rst_n
manual taps written by 214.1 us, configuration done at 278.6 us, 0 bus accesses failed
traffic from 302.3 us
lanes locked near the end of the traffic: 0xffffffff
bus accesses: 249 passed, 0 failed
output frames: 81 sent, 0 failed their check
checked frames: 472 compared with the model, 0 differ
204549 samples, 0 with an unknown control output
xcheck passed
```

The 472 frames are those of the six output lanes for the 79 events that the
model checks in full and for the last event, which the end of the vectors
cuts. Every one of the 79 carries candidates (211 in all, one to five per
event, each with its score and energy bin).

| | First version | Now |
|---|---|---|
| Window | 0.2 to 286.7 us | 0.2 to 347.9 us |
| Lanes locked at the end | 19 of 32 | 32 of 32, from the first event 0 |
| Samples | 168,537 | 204,549 |
| Unknown | 0 | 0 |
| Bus accesses | 176 passed, run accesses only acknowledged | 249 passed, all checked |
| Frames compared with the model | none | 472, none differs |
| Events with candidates at the pins | none | 79 |
| Time | 232 to 303 s on one core | 293 s on one core of a loaded machine |

## Unknowns

No output was x in the run. Two variants of the testbench, built only for
this record and counting the samples with an x on `tx_p` apart, show where
an x can come from:

* Without the preload (the memories left unknown), 283 samples were x, all
  on `bus_ad` during the read-backs of table and bank words (`read 0x0Xxx`,
  `0xxxxx`). That is the x of an unwritten memory word, which the device
  reads as 0. No sample of `tx_p` was x, although the candidates and scores were
  built from unknown table and bank words, and 177 of the 472 frames differed from the model.
  Icarus takes an x in an `if` or `case` condition as false, so an x can
  turn into a wrong but known value on its way to the pins, and only the
  comparison with the model sees it.
* With the preload but without the arm of the bank swap (BANK_CTRL), bank 0
  stays active. Its memories are 0, but its tree count, `SCORE2_TREES`,
  `RANK_KEY` and `SCORE2_SHIFT` (`count0`, `mask0`, `trees0`, `key0`,
  `shift0` in `scorer`) and the root records of its trees (`root0`,
  `child0` in `tree_pipe`) are registers without a reset or an initial
  value. The run's read of the active bank's tree count returned `0x00Xx`
  on `bus_ad` (48 samples x, none on `tx_p`), and 179 frames differed from
  the model. The specification has these registers at 0 after
  configuration, which the device gives, but Icarus starts them unknown.

In the smoke case bank 0 is in use only for events before BC0, which carry
the data error, so those registers do not reach the pins there. They do
reach `bus_ad` when a bank's registers are read before any write, so the run
now reads the four registers of both banks (MEM_SELECT 1 and 2, words 1024
to 1027) right after core ready and expects 0, and the registers got
initial values of 0 in the RTL, which is what configuration gives them.
The netlist keeps the same flip-flops with the same power-up state.

| RTL | Samples | Unknown | Result |
|---|---|---|---|
| bank registers without initial values | 204,549 | 377 (`bus_ad` reads `0x00Xx` and similar) | fail |
| with initial values of 0 | 204,549 | 0 | pass, 293 s |
| with initial values, `+force_x_ns=330000` | 204,549 | 11 | fail, 298 s |

## Failing on purpose

With `+force_x_ns=330000` the run reports 11 unknown samples from
330,001.7 ns, ends in `$fatal` and `run.sh` exits with 1. With
`XCHECK_TIMEOUT=60` it is stopped with status 124 and exits with 1, with no
verdict in its log. The two variants above fail on their unknowns, the bus
read-backs and the frames that differ from the model.

Not covered: the MEM_DATA writes of block RAM words are not simulated in
four states, and the run accesses are those of the smoke case only.

File: `xcheck.txt` (the logs of the runs above and of the first version).
