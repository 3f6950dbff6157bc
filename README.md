# avocado-djt

Level-1 displaced-jet tagger card for hadron-calorimeter triggers, on one
LFE5U-85F (speed grade 8, 381-ball package). The card receives one 72-tower
region per event on 32 LVDS lanes at 480 Mb/s, scores all 40 core windows
with a tree ensemble at 120 MHz, removes overlapping windows and sends the
best eight candidates on five LVDS lanes a fixed 36 core cycles (12 bunch
crossings) after the last input word. Accepted events are read out on a
sixth lane.

Release 1.1 is the field upgrade: two more window features (the delayed
energy and the number of towers that are delayed and pass the ratio cut)
give a second score for late-showering jets from the last two or four trees
of each bank, and overlap removal ranks by a per-bank key (first score,
second score or the larger). A release 1.0 configuration gives release
1.0's frames and records in the upgraded image.

The design is described in `doc/specification.rst` (formats, timing,
registers, latency budget, clock crossings), `doc/interface.rst` (pins, bus
protocol, timing budgets of every interface, outcomes where requests meet,
resets, register reset values, bring-up and field update),
`doc/microarchitecture.rst` (units, interfaces, latencies),
`doc/pins.rst` (pin and bank plan, partly generated from the constraints),
`doc/clocks.rst` (clock and reset plan),
`doc/floorplan.rst` (where each unit is placed in the release seed, and the
placement regions),
`doc/design_review.rst` (cases that broke the plan and their fixes),
`doc/model.rst` (the bit-exact Python model and the tagging efficiencies) and
`doc/verification.rst` (the coverage and netlist runs).
`runs/` keeps the record of every full place and route.

## Test command

```
make -j4 ci
```

`.ci/run` installs what this uses and runs it. It lints the RTL and the
fallback image, runs the model's self-test, lane-map and lock-sweep checks
and its pytest unit tests (with the field-update script), the pin check and
the pin plan check, seventeen unit testbenches, the card testbench against
the bit-exact model on twenty-five cases (smoke, played from a relative
vector folder, and swap, eight, lanes, clocks, bus, spy, resets, eye, flash,
reload, update, rxmove, rxlimit, rxbelow, upgrade, compat, swap2, bus2,
resets2, rxlower, rxraise, rxnudge, marker and darklane), a four-state run
of the smoke case in Icarus from reset through bring-up and traffic, the
smoke case with line coverage and random initial values, and the
planted-fault table. It proves every primitive form of the RTL equal to its
behavioural form and plays the smoke case with the primitive forms,
synthesizes and packs the card and the fallback image for the device, and
prints the resources per unit against release 1.0 with the upgrade's limit.
The CI netlist keeps the unit hierarchy, and the release netlist for place
and route is flattened. The CI netlist of commit 080a591 took 1,944 seconds
to synthesize (`make synth-check`, beside the release netlist's synthesis
and the card testbenches). CI fails
when make fails or when its closing count finds a failure or misses one of
its counts.

The full-size checks of a release run outside CI with one target, `make
release`, from a clean checkout: synthesis, place and route of the card on
seeds 1 to 4 (`SEEDS` sets others) with every clock, hold, crossing and the
register-bus output spread checked, the fallback image on its two seeds,
both bitstreams and the flash image, the full-length rate runs, line
coverage, the netlist smoke case and the four-state run. Synthesis took
21 to 34 minutes in the release runs of commits bc5129a and ba8a840, beside
CI. Routing a seed at 83% fill took 4,770 to 10,666 s of router time on the
nine seeds of commits 4f06db8, bc5129a and ba8a840 that routed, with local
constant drivers and four seeds side by side, and three seeds of bc5129a
and ba8a840 were stopped unrouted after 6,300 to 10,113 s. Without the
local constant drivers (commit 58a5c17, on another machine) none of four
seeds had converged after four and a half hours. The flow stops a seed
after 5 hours (`PNR_TIMEOUT`). It ends in one summary (`tools/release_summary.py`),
where a step that could not run is a failure. Make `build` a link to a folder
under `/var/cache` first. Every stage reruns only when the content of its
inputs changes.

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the card |
| `make pinplan`, `make pinplan-check` | ball and bank tables of `doc/pins.rst` from the constraints, and the check that they are current (CI) |
| `make model` | model self-test, lane map, lock sweep, pytest |
| `make unit` | unit testbenches in Verilator (`tb/unit/run_all.sh`) |
| `make sim CASE=smoke` | card testbench with vectors from the model |
| `make cases` | card testbench on every case, and the reset mode, outside CI |
| `make xcheck` | smoke case in Icarus from the release of `rst_n` through bring-up and traffic, no unknown control output (CI) |
| `make mutants` | every planted fault of `tests/cases/mutants.tsv` must be caught |
| `make release` | every full-size check of a release, one summary |
| `make synth`, `make pnr` | release netlist, place and route on seeds 1 to 4 (`FLOORPLAN=1` adds the placement regions of `flow/floorplan.py`) |
| `make pnr-check` | committed seed and one other meet every clock, hold, crossings bounded, bus output spread on the committed seed |
| `make hold` | hold check of every routed seed (`HOLD_PNR`, `SEEDS`) |
| `make pad-delays` | pad-to-register delays and sampling window of the timing line on every routed seed |
| `make bus-timing` | register-bus output spreads against the bus budget on every routed seed (`BUS_SPREAD` sets the bound) |
| `make setup-paths` | worst setup paths behind nextpnr's single worst path, from the same extract |
| `make cardtests` | card testbench on the CI cases, one job per case |
| `make fullrun` | one orbit on all lanes, and 1,008 accepts at 150 kHz, outside CI |
| `make ooc` | each unit placed and routed alone against 160 MHz |
| `make fallback-synth`, `make fallback-pnr` | fallback image, with hold and crossings |
| `make flash-image` | both images at their flash addresses, layout checked |
| `make coverage-smoke` | smoke case with line coverage and random initial values (CI) |
| `make coverage` | every case with line coverage, merged per module, at least 90% |
| `make netlist-cells` | block RAM and multiplier models against their RTL (CI) |
| `make equiv` | primitive forms proved equal to their behavioural RTL, planted differences refuted (CI) |
| `make smoke-primitives` | smoke case with `SYNTHESIS` defined, primitives from the Yosys cell models (CI) |
| `make netlist-smoke` | smoke case on the synthesized release netlist, outside CI |
| `make resources` | LUTs, flip-flops, DPR16X4, block RAM and multipliers per unit of the CI netlist against release 1.0, fails when the summers or the scorers grow by more than a tenth (CI) |
| `make shared-logic` | no logic shared by the unit pairs of `SHARED_PAIRS` in the release netlist |
| `make flash-update IMAGE=file.bit` | register-bus sequence of the field update for a packed bitstream (`tools/flash_update.py`) |

## Status

The release 1.1 image is commit 07fcd34, with card seed 4 as its committed
seed: the RTL of commit 4f06db8, which carries the register-bus mend of
commit 080a591 (an access whose address phase was not taken after the
`clk50` reset ended is answered with a bus error instead of being served at
address 0; `doc/interface.rst`, "Resets"; `tb_regbus` fails without the
mend), and the flow with local constant drivers
(`flow/local_constants.py`). Its release run
(`runs/2026-12-26-release-1.1-seed4`) ran the release flow from a fresh
clone and a fresh build folder on seed 4 alone, and seed 4 meets every
clock (clk120 at 121.7 MHz), hold and crossing bound and the bus budget.
The run ended in "RELEASE CHECKS FAILED: pnr-check, card timing" only
because no second seed was run. Seeds 1 to 3 of the same RTL missed clk120
at 114.8, 113.2 and 119.6 MHz in the release run of commit 4f06db8
(`runs/2026-12-24-release-1.1-regbus-2`), so the requirement's second
meeting seed is not met (known issue 1). The layout is that of seed 4 in
the run of 4f06db8, to the last router line, so place and route repeats
from committed files. The image commit sits on a side line of the history,
merged into the main line without its changes; `git checkout 07fcd34` and
`SEEDS=4 make release` rebuild it.

The main line after it, from commit ba8a840 on, changes the RTL on the
paths that limited the other seeds (the core registers' write strobes, the
link's registered event compares, the take flags' reset and the summer's
hand-over, `doc/microarchitecture.rst`) and splits the scorer's host write
check over two cycles (commit bc5129a). In the release run of ba8a840
(`runs/2026-12-26-release-1.1-regbus-4`), from a fresh clone on seeds 1 to
4 with seed 1 committed, seeds 3 and 4 routed and met every clock (clk120
at 125.5 and 124.0 MHz), and seed 4 also every hold and crossing bound and
the bus budget; seed 3 exceeds one crossing bound, a status light's path at
21.0 ns against 20. Seed 2 routed and missed clk120 at 113.8 MHz on one
route of 7.28 ns from summer lane 0's `f_vec` at the top right of the die
to scorer 0 at the bottom left. The committed seed 1 was stopped
unrouted after 10,113 s of router time with 17,406 overused wires left, so
that run does not sign off the main line (known issue 31). The main line
commits seed 4 from commit 5504372 on, and a release run with that seed
committed has not been made. The documents describe the RTL of the main
line, and their layout figures (`doc/floorplan.rst`, the timing line and
bus spread in `doc/interface.rst`, and the clk120 and fill figures of the
specification) are those of the release image, commit 07fcd34.

CI (`.ci/run` in a fresh clone with an empty HOME) passed on commit
8028559, the main line with seed 4 committed, in 2,635 seconds with
750,538 checks passed and none failed, and on commit ba8a840 in 2,737
seconds beside the synthesis of its release run, above the twenty minutes
that CI aims at (known issue 30).

| Release requirement | Figure | Run |
|---|---|---|
| Every clock met at 40.084 MHz on the committed seed and at least one of three others, all four reported, no allow-fail option | **committed seed met, second seed not met** (known issue 1): seed 4 of commit 07fcd34 meets every clock, clk120 at 121.7 MHz; seeds 1 to 3 of the same RTL missed at 114.8, 113.2 and 119.6 MHz in the run of commit 4f06db8 and were not run again | release runs of 07fcd34 and 4f06db8 |
| Hold met | no endpoint below zero slack on seed 4 of commit 07fcd34 (119,784 endpoints) | release run of 07fcd34 |
| Every crossing bounded in the routed delays | all 14 domain pairs inside their bounds on seed 4 of commit 07fcd34 | release run of 07fcd34 |
| Register-bus output spread within the budget's 12 ns | 3.720 ns on seed 4 of commit 07fcd34 | release run of 07fcd34 |
| Summers and scorers each within a tenth of release 1.0 | summers 7,730 LUTs against 9,116 (-15.2%), scorers 26,298 against 24,048 (+9.4%, limit 26,452) on the main line (commit ba8a840); summers 7,827 and scorers 26,250 on the release image (commit 07fcd34) | CI on commit ba8a840, `make resources` on commit 07fcd34 |
| Fill at or below 85% of the logic cells | 69,750 of 83,640 (83.4%) with 320 local constant drivers, 52,221 flip-flops | release run of 07fcd34 |
| Scorer, summer and overlap removal at 160 MHz out of context | scorer 175.1 and 175.3 MHz, summer 186.5 and 182.0, overlap removal 171.4 and 170.2, link receivers 185.9 and 186.7 | run 14, `runs/2026-12-21-ooc-1.1` (summer), on the RTL before the mends of commit 2485001 |
| Full-length runs show the stated rates | one orbit on all 32 lanes (726 events, 4,061 frames, all at 36 cycles); 1,008 accepts at 150.02 kHz, every readout record whole, busy never raised | release runs of 07fcd34 and ba8a840 |
| Testbench covers 90% of the RTL's lines | 94.7% (3,057 of 3,227 lines) on commit 07fcd34 and 94.8% (3,139 of 3,310) on commit ba8a840, every case with random initial values | release runs of 07fcd34 and ba8a840 |
| Smoke test passes on the synthesized netlist | 20,117 checks passed, none failed, on commits 07fcd34 and ba8a840 | release runs of 07fcd34 and ba8a840 |
| Four-state run: no unknown control output after reset | from the release of `rst_n` through bring-up and traffic, 204,549 samples of every control output, none unknown, 472 frames equal to the model's (limits in known issue 24), on commits 07fcd34 and ba8a840 | release runs of 07fcd34 and ba8a840 |
| Flash image with both images | built on commit 07fcd34 from its committed seed 4: boot jump, fallback at 0x010000, primary at 0x400000, golden jump, layout checked | release run of 07fcd34 |
| Fallback image rebuilt and meeting its clocks | seeds 1 and 2 meet every clock, clk120 at 149.9 and 139.2 MHz | release run of 07fcd34 |
| Pins, clocks and PLL settings unchanged | constraints equal to release 1.0's but for the bunch clock's frequency; `doc/pins.rst` and `clock_gen` unchanged; 78 port bits checked | CI (`make pincheck`) |
| Latency of 36 cycles | every checked frame of every case and of the full-length runs, 1 cycle of reserve | CI and release run |
| Bit-exact with the upgrade | cases upgrade, compat, swap2, bus2, resets2 and update, and every release 1.0 case unchanged | CI |

The first release run of release 1.1, on commit a3f3e99 before the mends
(`runs/2026-12-22-release-1.1`), met on its committed seed 2 only.

### Release 1.0

Release 1.0 is commit 13f3bde, with seed 3 as the committed seed. Its
full-size figures come from the release run `runs/2026-12-21-release`,
which ran `make release` on that commit from a fresh clone and a fresh
build folder, with the bunch clock constrained at 40 MHz.

| Release requirement | Figure | Run |
|---|---|---|
| Every clock met on the committed seed and at least one of three others, all four reported, no allow-fail option | committed seed 3 and seed 2 meet every clock, clk120 at 123.7 and 123.4 MHz; seeds 1 and 4 miss at 118.5 and 106.4 MHz (known issue 1) | release run |
| Hold met | no endpoint below zero slack on any seed (112,587 endpoints each) | release run |
| Every crossing listed, synchronized and bounded in the routed delays | all 14 domain pairs inside their upper and lower bounds on seeds 1 to 3; seed 4 exceeds one (known issue 1) | release run |
| Full-length runs show the stated rates | one orbit on all 32 lanes (726 events, 4,061 frames, all at 36 cycles); 1,008 accepts at 150.02 kHz in bursts of eight at the leaky bucket's limit, every readout record bit-exact, busy never raised | release run |
| Testbench covers 90% of the RTL's lines | 94.1% (2,821 of 2,997 lines), fourteen runs with random initial values | release run |
| Smoke test passes on the synthesized netlist | 467 frames and 20,117 checks passed, none failed | release run |
| Four-state run: no unknown control output after reset | 3,530 samples, none unknown | release run |
| Bitstream packs | both images packed and placed in the flash image, layout checked | release run |
| Every port has its pin and I/O standard | 78 port bits, checked against the device database | CI (`make pincheck`) |
| Timing budget for every external interface, assumed figures marked | `doc/interface.rst`, "Timing budgets" | documents |
| Pin and bank plan, clock and reset plan, floorplan | `doc/pins.rst`, `doc/clocks.rst`, `doc/floorplan.rst` | documents |
| Ports and registers specified fully enough to verify from, with the outcome where requests meet | `doc/interface.rst` | documents |
| Latency fixed at 12 crossings | 36 cycles on every checked frame of every case, 2 cycles of reserve | CI and release run |

Also met:

- The whole card is built at full size: 32 lanes with automatic eye
  centring, 72 towers, 40 windows, 6 summers, 6 scorers of 16 trees of depth
  5 with two banks and every copy readable, overlap removal and ranking, 5
  output lanes, accept buffer, derandomizer and readout lane, register bus
  with the flash update path and the reload output, timing line and clock
  monitor. The fallback image (register bus, timing line, monitor, the 32
  receivers with spy, the flash master, the reload output) is a second top
  level on the same pin plan.
- Bit-exact at the pins: the card testbench matches all six output lanes
  against the model, frame by frame from event 0. In CI: smoke, swap, eight,
  lanes (corrupt, lost and masked lanes, the oscillator at -100 ppm, the
  bunch clock drifting between -100 and +100 ppm), clocks (the oscillator at
  +100 ppm and the bunch clock at +2,100 ppm), bus, spy, resets (each reset
  alone in mid-traffic, each recovery timed against the specification's
  maximum), eye (every lane at its own phase, centred with no bus access,
  five lanes lost while their phase moves by more than half a bit), flash
  (ID, status, erase, program and read-back, refused erase and program of
  protected sectors, other accesses during an erase) and reload. Every case
  reads the stated reset values and fails when the error light comes on.
- Every slice-primitive form of the RTL is proved equal to its behavioural
  form with Yosys, with five planted differences refuted in every run, and
  the smoke case runs with the primitive forms (CI).
- Out of context at 160 MHz on two seeds: overlap removal 165.5 and 166.1 MHz,
  tower decode 161.6 and 176.1, one lane 219.4 and 207.6, the 32 link
  receivers 189.8 and 176.4 (`runs/2026-12-21-full-10`, `runs/2026-12-21-full-11`).
- The card fills 66,374 (79.4%) logic cells in the release run, inside the 80.8%
  that the specification derives ("Resources", "Fill").

## Known issues

1. **Timing closure of release 1.1.** The release image, commit 07fcd34,
   meets every clock on its committed seed 4 (clk120 at 121.7 MHz), but no
   second seed of its RTL meets: in the release run of commit 4f06db8,
   whose RTL it is, seeds 1 to 3 missed clk120 at 114.8, 113.2 and 119.6
   MHz on the scorer's host write check and the summer's hand-over, and
   they were not run again. The requirement asks for one of three others.
   Seed 4 was made the committed seed because it is the one that met, and
   it repeats to the last router line from committed files. The main line's
   RTL from commit ba8a840 on takes the paths that limited the other seeds
   of 4f06db8 and bc5129a off the long routes (the scorer's host write
   check in two cycles, the core registers' write strobes, the link's
   registered event compares, the take flags' reset and the summer's
   hand-over), and in its release run seeds 3 and 4 met every clock (125.5
   and 124.0 MHz), seed 2 missed at 113.8 MHz and the committed seed 1 did
   not finish routing (known issue 31). What limits the seeds at 83.4% fill
   is routes of about 7 ns across the die, now between units that the
   placer puts far apart (a summer lane and its scorer on seed 2). Before
   the mend, the
   release run of commit 265cc60 met on the committed seed 1 (125.1 MHz)
   and on seed 6, one of seven others.
2. The scorers take more LUTs than the requirements' estimate (26,298
   against 19,200 in the CI netlist of commit ba8a840: the leaves in
   distributed RAM, the node record muxes and the second score), and the
   receivers 7,692 against 6,400 with the eye centring. The estimate is not
   a target.
3. Line coverage is 94.7% (3,057 of 3,227 lines) on commit 07fcd34 and
   94.8% (3,139 of 3,310) on commit ba8a840, in their release runs. Overlap
   removal reaches only 75.4%, because Verilator counts the lines of its
   constant functions, and the summer lane 84.1%, whose missed
   lines were not looked into. The flash master's time-out and failed
   write enable are reached only by its unit testbench.
4. Only the smoke case runs on the synthesized netlist, outside CI (about
   40 minutes). The flash case cannot run there, because the netlist renames
   the USRMCLK instance whose clock the flash model follows, and the eye
   case needs hierarchical probes that the netlist does not have.
5. Overlap removal grows by 17.5% (1,004 LUTs and 1,210 flip-flops) in the
   upgrade, which the requirements do not limit, and the upgraded card
   fills 83.4% of the logic cells on commit 07fcd34 (83.0% without the 320
   local constant drivers) and 83.5% on commit ba8a840, above the 80.8% that the specification
   derived for release 1.0 and below its 85%.
6. Booting through the flash jumps, falling back on a blank, corrupt or
   partly written primary, the configuration clock through USRMCLK and the
   reload through `reload_n` need hardware and were shown in simulation
   only. The reload pulse of 1.28 µs rests on a minimum PROGRAMN pulse of
   110 ns that is marked assumed: no copy of the device data sheet was at
   hand to confirm it. That the device holds the line low until it has
   taken the request, and that the board's pull-up wins over the ball's own
   pull during configuration, are assumed as well.
7. Assumed, not checked on hardware: 25 ps per DELAYF tap and a four-frame
   dwell for the eye scan, the ODDRX1F reset acting at once, 0.258 ns of
   ODDRX1F data hold, the PLL's input jitter limit and VCO range in
   `doc/interface.rst`, and the PLL output jitter and spine skew of
   `doc/clocks.rst`, which were written from memory of the data sheet.
   The ECP5 primitive models in `sim/ecp5` follow our reading of the vendor
   documents.
8. The hold check does not model the spine skew of the global clocks, PLL
   phase error or jitter. `doc/clocks.rst` assumes 0.15 ns of spine skew,
   so a hold slack below 0.15 ns leaves it to chance. The committed seed 4
   of the release image, commit 07fcd34, has no endpoint below 0.333 ns.
9. Placement regions (`flow/floorplan.py`, `make pnr FLOORPLAN=1`) are not
   used by `make pnr`. Run 5 stalled because one packed cluster had cells in
   both receiver regions; the script now keeps every cluster whole in one
   region, and the regions legalise, but on run 13's netlist neither seed
   finished routing with them within 9,000 s (13,381 and 27,564 overused
   wires left, `runs/2026-12-21-floorplan`), so the spread of units is
   handled in the RTL.
10. Bunch-clock jitter is not simulated, and that the PLLs lock within
    80 µs and take 0.5 ns of input jitter is assumed. A lock loss without a
    clock stop, and the lanes and outputs after the reset pin, are not
    timed against the specification's maxima. (The constraint itself is now
    at the top of the band, 40.084 MHz.)
11. The tagging efficiencies come from simple generated shower shapes, the
    late-showering jets included. The second score's figures at 0.1% of
    the soft jets rest on about 20 jets above the cut (`doc/model.rst`).
12. The CI netlist keeps the unit hierarchy to synthesize faster, so CI
    packs a larger netlist than the one placed and routed.
13. In the eye case every lane waits at search tap 32 when its signal
    arrives, so the card-level case exercises the turn-down and the scan
    from 96 but not a first scan from 64, and it drives no jitter. A lane
    turned down at 32 that goes dark and returns at 96 with a new phase
    would keep a short eye there; this is not tested.
14. The netlist failure of a carry-chain form of the scorer's port B
    compare (`runs/2026-12-21-fill`) is explained by its most likely cause,
    a primitive form that chose differently from its behavioural form, not
    a confirmed one, because the form was never committed
    (`runs/2026-12-21-carry-compare`). `make equiv` now fails on such a
    form.
15. Fixed in release 1.1: the error light after the reset pin came from a
    host RX_DELAY write that moved the frame in mid-event; the waiver is
    removed.
16. Synthesis still shares 11 cells between units in the run 14 netlist
    (41 before the fixes of this release): four LUTs of the timing line's
    crossing-count decode with the frame counter, the three flip-flops of
    two synchronizers of one reset, two LUTs between the frame counter and
    output framing, and the first stages of the two edge-clock lock
    synchronizers with the monitor's (`runs/2026-12-21-full-14`). In the
    netlist of commit bc5129a the frame counter and the link shared one LUT
    of the compare `fn == 0`, which limited its seed 4. From commit ba8a840
    on the link takes a registered `fn_zero`, and `make shared-logic` finds
    no logic shared between the link and the payload path, the frame
    counter or output framing in the release netlist of ba8a840; the
    frame counter still shares LUTs with output framing and the timing
    line, which no check forbids.
17. Fixed in release 1.1: an RX_DELAY write while synchronized moves the
    frame only between events and drops synchronization until the next
    event 0 (cases rxmove, rxlimit with RX_DELAY + 3 slot = 83, rxbelow). An
    accept of an event dropped by such a move is read out with the data
    error only, not the timing error.
18. The reload in mid-traffic and a RELOAD refused during an erase or a
    read run in the card's update case. The fallback image's reload pad is
    simulated only in its behavioural form. The arm lasts 82 µs, about as
    long as a 256-byte flash read, so the host arms only with the flash
    idle.
19. The update procedure is simulated on a made-up bitstream of 845 bytes
    (four pages), not on a packed image of the card, whose sequence only
    the script's pytest plays, on a register model. The master's time-out
    is covered only by its unit testbench, and the flash model does not
    check the chip-select timing.
20. Some outcomes where requests meet are read from the RTL and have no card
    case (the second table of `doc/interface.rst`, "When requests meet").
21. Fixed in release 1.1: the frame counter's force is a register decided a
    cycle ahead. It is checked against the old form cycle by cycle in
    `tb_ttc_frame` over 4,000,000 random cycles; a Yosys induction proof of
    the final form did not close, because it needs facts of the reachable
    states (the crossing phase never 3, the target below one orbit).
22. Verilator 5.046 miscompiles the summer lanes' slot selects of the form
    before commit 3decf98 when it is given `--coverage-line`: lanes 4 and 5
    load each window with the column of the previous load (`make
    coverage-smoke`: 75 of 20,117 checks failed). Plain builds, the netlist
    and the device were not affected. The release commit takes the columns
    from a constant table, proved equal to the earlier form with Yosys, and
    every coverage build passes with it. The miscompile itself was not
    reduced to a small case.
23. The scorer's bank registers are taken into the window pipeline at
    cycle 8 (design review U3). The scorer unit testbench fails when they
    are taken at cycle 12, but neither it nor the swap2 case fails when
    they are taken at cycle 11.
24. The four-state run places the block-RAM words of the configuration in
    the memories before the release of `rst_n` instead of writing them over
    MEM_DATA (19,465 accesses, more than two hours in Icarus), so the loads
    are not simulated in four states. It plays the smoke case's accesses
    only, with no flash traffic, no reload pulse and only the power-up
    reset. Icarus takes an x in an `if` or `case` condition as false, so an
    unknown can reach the pins as a wrong but known value, which only the
    comparison of its 472 frames with the model would see.
25. A masked lane's payload is taken as 0, but an unmasked lane without a
    valid frame still feeds its line into the towers, because the frame's
    check is known only after nibble 17, too late for the decode without
    about 17 cycles of latency. Its events carry the data error and are sent
    with every candidate empty, while their readout records carry the line
    data with the data error in the header. No case tells a zeroed readout
    frame of a masked lane from its line, because the generated regions
    already put zeros on masked lanes.
26. A lane now keeps its frame numbering through a false or lost marker,
    which costs one orbit when a source moves its orbit: the first marker at
    the new place is taken as a possible bit error, and the lane relocks on
    the next one. While a lane is not yet counting, a false marker in a
    frame that fails its check still restarts the numbering (the lane is
    unlocked then). A lane that aligns on the marker frame itself can lock
    with its count unconfirmed for that orbit, as before.
27. The register bus takes a core answer only while `core_ready` is high.
    That this is enough rests on the monitor dropping `core_ready` in the
    same `clk50` cycle in which it raises the core hold, and on the core
    reset reaching `core_regs`' answer through several register stages,
    which the hold check does not model. A `clk120` that misbehaves in the
    2 to 3 `clk50` cycles before the monitor sees its loss could corrupt a
    core register while the core still reads as ready.
28. The register-bus budget does not bound the skew between `bus_err_n` and
    `bus_ack_n`, which fall at the same edge; `tools/bus_timing.py` prints it
    without a limit. The fallback image's bus outputs are not checked.
29. The image with the mends after commit a3f3e99 still reads VERSION
    0x0101, so a host cannot tell it from release 1.1's first image by the
    register.
30. CI took 2,635 seconds on commit 8028559 alone on the machine but for
    the end of a release run, 2,737 seconds on commit ba8a840 beside its release run's
    synthesis, 2,291 seconds on commit bc5129a beside its release run's
    synthesis and place and route, 4,104 seconds on commit aae8c96 beside
    eight place-and-route seeds, and 1,343 seconds on commit eab9645, above
    the twenty minutes that it aims at. The synthesis of the CI netlist
    alone took 1,944 seconds on commit 080a591.
31. The main line's RTL from commit ba8a840 on is not signed off. Its
    release run (`runs/2026-12-26-release-1.1-regbus-4`) had seed 1
    committed, and seed 1 was stopped unrouted after 10,113 s of router
    time with 17,406 overused wires left, while seed 4 met every clock
    (clk120 at 124.0 MHz), hold and crossing bound and seed 3 every clock
    (125.5 MHz) and hold bound but one crossing bound (`led[2]` from the
    lanes' lock flags, 21.0 ns against 20). Seed 2 missed clk120 at 113.8
    MHz, on a route of 7.28 ns from summer lane 0 to scorer 0, which the
    placer put in opposite corners. The main line commits
    seed 4 since, but no release run was made with it committed. The
    release runs of the mend before it are
    `runs/2026-12-23-release-1.1-regbus` (commit 58a5c17, no seed routed),
    `runs/2026-12-24-release-1.1-regbus-2` (commit 4f06db8, seed 4 met)
    and `runs/2026-12-24-release-1.1-regbus-3` (commit bc5129a, seeds 1
    and 4 missed, seeds 2 and 3 stopped unrouted).
