# Release 1.1: the release run of commit 265cc60

`make release` ran on commit 265cc60 from a fresh clone with no local
changes and a fresh build folder (`build` a link to a folder under
`/var/cache`), with `SEEDS="1 2 3 4 5 6 7 8"` in the environment, from
02:40 UTC. Its RTL is that of commit 2485001: release 1.1 with the mends of
the whitening restart, the lane frame numbering, the masked-lane payload,
the CLOCK_COUNT window and the core answers under a core reset, the bank
registers' initial values, and the register-bus output spread check in the
flow. The committed seeds are 1 for the card and 1 for the fallback image.
Synthesis took 54 minutes; place and route started at 03:35.

Eight card seeds side by side, with the other release steps until 05:34
and a CI run of commit aae8c96 from 04:20 to 05:29 beside them, routed far
more slowly than the four of earlier runs: at 06:15, 20 minutes before the
flow's 3-hour time-out, no seed had finished, with 19,704 to 105,059
overused wires left. What was done by hand, in order:

- 06:17: seeds 5, 7 and 8 stopped, with 102,797, 105,165 and 82,828
  overused wires after 2 h 42 min, to give the others the memory bandwidth.
- 06:17: the time-out lifted on seeds 1, 2, 3, 4 and 6 (nextpnr set to
  ignore the time-out's signal), so that they could finish.
- 06:43: seeds 2 and 3 stopped, with 38,620 and 40,828 overused wires after
  3 h 8 min. The same RTL, with the same cell counts, routed on these seeds
  in the preceding release run of commit 2485001 (build lost with that
  machine, not committed): seed 2 missed at 119.6 MHz (output framing's
  next-frame decode, `following_fn` to `next_fn` to `coming_fvalid`), seed 3
  at 116.3 MHz (the summer's hand-over of feature 9, `row_pass_q` to
  `row_late` to `bus_vec`), and seed 1 met at 125.1 MHz with the same
  figures as here.
- 07:49: seed 4 stopped, with 515 overused wires after 4 h 15 min; for its
  last 45 minutes it swung between 500 and 800 overused wires. In the
  preceding run of the same RTL it was stopped with 345 overused wires
  after about 2 h 15 min of routing.
- The hold extracts of seeds 1 and 6 were made with the flow's own `make
  hold` and `make bus-timing` while seed 4 routed; the release's hold step
  took them by content stamp.

Seed 1 routed in 10,501 s, seed 6 in 12,352 s (router time). The run
ended at 07:55 in "RELEASE CHECKS FAILED: hold, pnr-check, setup-paths":
these three steps run on every seed given and fail on the five seeds
without a routed design. Run by hand afterwards on the routed seeds, `make
pnr-check SEED=1 SEEDS="1 6"` and `make setup-paths SEEDS="1 6"` pass; the
first 20 clk120 path families of seed 1 are in `setup_paths_seed1.txt`.
Every other step passed.

| Clock, MHz | Seed 1 (committed) | Seed 4 | Seed 6 | Asked |
|---|---|---|---|---|
| clk120 | **125.1** | stopped | **127.5** | 120.26 |
| clk240 | 379.7 | | 357.8 | 240.56 |
| clk50 | 95.7 | | 96.9 | 50 |
| edge clocks | 234.8, 261.3 | | 242.0, 235.6 | 120.28 |
| hold | met, none below 0.3 ns | | met, none below 0.3 ns | |
| crossings | 14 in bounds | | 14 in bounds | |
| bus read data and release spread | 3.817 ns | | 4.037 ns | at most 12 ns |

Seeds 2, 3, 5, 7 and 8 have no routed result in this run either (above).

| Check | Result |
|---|---|
| Committed seed and one other meet every clock at 40.084 MHz | committed seed 1 and seed 6 meet; seed 6 is one of seven other seeds run, and of the first three others (2 to 4) none was routed in this run |
| Hold | 119,782 endpoints on each routed seed, none below 0.3 ns on seeds 1 and 6 |
| Fallback image, seeds 1 and 2 | every clock met, clk120 at 145.0 and 134.3 MHz |
| Bitstreams and flash image | both packed; boot jump, fallback at 0x010000 (488,876 bytes), primary at 0x400000 (1,808,651 bytes), golden jump, layout checked (`flash_image.txt`) |
| Full-length runs | one orbit on all lanes and 1,008 accepts at 150.02 kHz, every readout record whole, busy never raised (`fullrun.txt`) |
| Line coverage | 94.7% (3,055 of 3,225 lines), every case passes in the coverage build |
| Netlist smoke case | 20,117 checks passed, none failed |
| Four-state run | from the release of `rst_n` through bring-up and traffic: 204,549 samples of the control outputs, none unknown, 472 frames compared with the model |

The card fills 69,399 of 83,640 logic cells (83.0%) and 52,220 flip-flops.
`floorplan_seed1.txt` and `placement_seed1.png` (with
`placement_legend.txt`) show the committed seed. The summary is
`release_summary.txt`; `seed1_paths.txt` has the worst clk120 and clk50
paths of the committed seed from its log.

## What limits it

The committed seed's worst clk120 path (7.99 ns, 1.84 ns of it logic,
eight LUT levels, 6.16 ns routing) is scorer 4's decode of a memory request
from the register bus, from its kept `h_active` register through the bank
and write checks into `d_refuse`. Its worst
clk50 path (10.44 ns) is the left eye-centring engine's lane select into
its search memory, 8.79 ns of it routing across half the die. At 83.0% fill
routing takes about 3 hours per seed with eight seeds side by side and
about 2 hours with four.
