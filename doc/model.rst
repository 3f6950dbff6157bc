Reference model
===============

The reference model is a bit-exact Python description of the card, from the
input lane frames to the output and readout lanes. It follows the
specification field by field and uses only the standard library and numpy.
The testbench vectors, the lane map in ``rtl/lane_map.vh`` and the tagging
efficiencies below all come from it.

Running
-------

The package sits in ``model/``, and every command runs from the repository
root:

.. code-block:: sh

   PYTHONPATH=model python3 -m djtmodel.selftest
   PYTHONPATH=model python3 -m djtmodel.vectors --case tests/cases/smoke.json --out build/model/smoke
   PYTHONPATH=model python3 -m djtmodel.selftest --vectors build/model/smoke --case tests/cases/smoke.json
   python3 tools/lanemap.py --check
   python3 tools/lock_sweep.py
   PYTHONPATH=model python3 -m djtmodel.efficiency --events 2000
   PYTHONPATH=model python3 -m djtmodel.efficiency --late --events 5000

Each command exits non-zero on a failure. ``selftest --inject``,
``lanemap.py --selftest-bad`` and ``lock_sweep.py --selftest-bad`` feed in a
known fault and must fail. ``tools/lanemap.py`` without options rewrites
``rtl/lane_map.vh``. Set ``PYTHONDONTWRITEBYTECODE=1`` to keep byte code out of
the source tree.

What is modelled
----------------

=================  ==========================================================
Module             Content
=================  ==========================================================
``frame``          marker, whitening, CRC, lane bit map, region to lanes
``decode``         decode tables, totals, deep sum, ratio, timing class
``features``       window sums, moments, features, bins, candidate cut
``scorer``         node records, bank words, loader expansion, tree walk,
                   both scores, ranking key, second score field, the bank
                   registers and their bus errors (``HostBank``)
``overlap``        the 288 pairs, survivors, block winners, ranking by key
``output``         output payload, candidate fields, output lane payloads
``readout``        record frames, derandomizer, truncation
``bus``            configuration and run-time bus operation lists
``vectors``        timeline of one case and the testbench files
``samples``        generated tables, settings, ensembles, regions, pile-up
                   and jets
``efficiency``     boosted ensembles on generated showers and jets,
                   efficiency tables
``selftest``       consistency checks and decoding of written vectors
=================  ==========================================================

The model follows release 1.1. With release 1.0 rules (``Bank(memory,
"1.0")``) a bank ignores words 1025 to 1027, slots 8 to 15 read as 0 in every
tree, and there is no second score. A case with ``"model_release": "1.0"``
takes its expected frames from those rules while the card under test is of
release 1.1, and ``vectors --release 1.0`` writes vectors for a card of
release 1.0, which also reads VERSION as 0x0100 and refuses a case that
writes second-score settings.

The register bus timing, clocks, BC0 mismatch handling, command parity
errors and the busy output are not modelled. Spy and playback are modelled
as far as the memory contents and the played-back events, and resets as far
as the events that they leave unchecked.

Testbench vectors
-----------------

A case file in ``tests/cases/`` holds the seed and settings. The vectors
describe a timeline of ``NCYC`` cycles of ``clk120``, and timeline crossing
``X`` covers cycles ``3X`` to ``3X+2``. The first BC0 starts at crossing 1300
of the timeline, which becomes crossing 0 of the first orbit. Event ``g`` of
the card is at timeline crossing ``X(g) = 1300 + slot + 6g``, with ``g = 0``
for event 0 of the first orbit and negative ``g`` for the orbit before. Its
reference arrival is ``E(g) = 3 X(g) + RX_DELAY`` and its first output nibble
is at ``E(g) + 36``. For example, in the smoke case (slot 3, ``RX_DELAY`` 80)
event 1 is at crossing 1309, arrives in cycle 4007 and leaves from cycle 4043.

================  ===========================================================
File              Content, one value per line in hex
================  ===========================================================
``meta.hex``      ``NCYC``, configuration operations, ``RX_DELAY``, geographic
                  address, run-time operations, latency (36)
``config.hex``    bus operations before the timeline, ``{op, addr, data,
                  mask}`` in 13 digits
``busrun.hex``    bus operations during the timeline, the same with a 24-bit
                  cycle in front
``ttc.hex``       per crossing, bit 0 ``ttc_cmd`` and bit 1 ``ttc_l1a``
``lanes.hex``     per cycle, the 32 lane nibbles at the reference arrival
``skew.hex``      per lane, the earliness in bits (0 to 96)
``expect.hex``    per cycle, the six tx lane nibbles and six check enables
``settings.txt``  host style and clock offsets, one name and integer a line,
                  and in a case with automatic delays ``bus_silent`` and
                  ``eye_checks``, with an RX_DELAY write ``move_cycle`` and
                  ``move_rx_delay``, and ``no_candidates``
``phases.txt``    per line a cycle, a lane and its phase in ps, only in a case
                  that gives the lanes their own phases
``events.txt``    readable list of checked events and readout records
================  ===========================================================

The bus operations are 1 (write), 2 (read and compare under the mask), 3
(write that must get a bus error), 4 (read that must get a bus error), 5
(read of either of two words, for a spy word read while it is captured), 6
(read of a value in a range, for CLOCK_COUNT), 9 (host style in the address
field, strobe hold in 10 ns in the data field) and 10 (reset step of the
testbench: 1 lane reset, 2 soft reset, 3 bunch-clock stop, 4 reset pin,
with the lane or the stop length in microseconds as data and the events the
step may take as mask), 11 (the testbench's flash sequence, with the events
it may take as mask) and 12 (a write repeated while it ends in a bus error, at
most as many times as the mask, which must be refused at least once and then
taken). The flash sequence leaves the traffic alone, so every
event around it stays checked. The
configuration sets every core register and delay tap, loads the 288 decode
tables and the ensemble into the shadow bank, arms the swap, checks that a
shadow write is refused, and ends with run and accept enable set, followed by
one write that must be refused while running. It also reads back a few
decode table and shadow bank words. A case with ``"delays": "automatic"``
writes no DELAY_TAP, so every lane stays with the eye scan, and a case with
``"bus_during_run": false`` has no bus operation after the configuration. During the run the bus operations check
the synchronized and bank status, the lane locks, a refused ``CAND_CUT`` write
and two words of the active bank. After the last accept they read
``ACCEPT_COUNT``, ``TRUNC_COUNT`` and, halfway between two record ends,
``DERAND_STATUS``, where the timeline is long enough.

The release 1.1 cases add these keys. ``"ensemble"`` of kind ``upgrade``
(a 16-tree bank with ``score2_trees``, ``rank_key``, ``score2_shift``, an
optional ``count`` and ``wide_extreme``, the share of the wide trees' leaves
and thresholds at their extremes) or ``compat`` (a release 1.0 bank whose
wide trees use slots 8 to 15). ``"late_shifts"`` sets ``SHIFT 8`` and ``SHIFT
9``, ``"regions": "late"`` draws pile-up and jets, and ``"bank_checks"``
writes every illegal setting to the configured bank before and after it is
armed. ``"program"`` lists steps on the banks during the run, one after the
other:

==============  ==============================================================
Step            Bus operations
==============  ==============================================================
``load``        a generated ensemble into the shadow bank, only the listed
                trees, in loader order, with read-back
``registers``   the shadow bank's tree count and second-score registers
``swap``        arm and BANK_SWAP; with ``retry``, a write of the old bank's
                RANK_KEY and SCORE2_SHIFT as shadow writes reopen
``sweep``       pairs of swaps, out of the upgrade bank with a retry and back
``reload``      a release 1.0 loader rewriting some trees and the tree count
``illegal``     every illegal setting on the shadow bank, refused writes of
                the active bank's registers, all read back
``active``,     the active bank's registers, from one or from every scorer
``copies``      copy
``wait``        nothing for some events
==============  ==============================================================

A corrupted frame (``"corrupt"``) has one line bit inverted and keeps the
CRC of the correct frame: bit 20 with ``"where": "payload"``, bit 66 with
``"crc"`` and the marker bit 0 with ``"marker"``. ``"regions": "empty"``
sends zero towers in every event, and ``"no_candidates": true`` has the
testbench fail on any candidate at the output.

A program swap needs ``"swap_timing": "exact"``. The model then takes the
command to be decoded within 6 cycles after the sample of its parity bit,
and an event takes the new bank when its first window, 4 cycles after its
reference arrival, enters after the decode. Commands are placed so that no
first window falls in those 6 cycles, so every event is checked, the ones
around each swap included.

The timing line carries RESYNC at crossing 1200, BANK_SWAP at 1230, EC0 at
1260 and BC0 at 1300 and then every orbit. Bank 0 is active after reset and
the configuration fills bank 1, so the first swap makes the loaded ensemble
active before BC0.

Output lanes are checked from event 1 of the first orbit. The lanes lock when
the marker of event 0 is read, so event 0 can still carry a data error. This
only works when BC0 is decoded before the frames of event 0 are read, which
needs ``RX_DELAY + 3 slot`` of at least 83 cycles (18 command crossings, 17
nibbles and 12 cycles of margin). The generator refuses a case that breaks
this rule, unless the case sets ``"below_limit": true`` and lies below the
card's own edge of 76 + ``TTC_PHASE`` cycles. The card then synchronizes one
orbit later, so checks start at event 594, and the run reads CORE_STATUS
bit 0 and both LANE_LOCK words as 0 halfway through the first orbit. The
readout lane is checked from the header of its first record.

A case with ``"rx_delay_write": {"event": E, "value": R}`` writes
``RX_DELAY`` = ``R`` at the reference arrival of event ``E`` and reads it
back. The lanes stay where the first ``RX_DELAY`` puts them. The card's
frame is dropped at the end of an event soon after the write and starts
again at the first event 0 whose frame begins after the write has settled
(two bus spacings, one access and two events). Events whose frames end
before the write are checked as usual, events up to the settled write are
left unchecked, and the events after it up to event 592 are checked with
both error flags, no candidate and bank bit 0. An accept for one of them
gets a truncated record with the data error. Event 593 is not compared,
because its output frame at the old place is cut short and the one at the
new place follows a frame of unknown length. After a write that lowers
``RX_DELAY`` the old frame of event 592 is still being sent when event 593
begins at the new place, and its nibbles from there on are not compared
either. The testbench reads these frames as a receiver does instead (see the
verification document, "Frames read as a receiver reads them"). From the new event 0 on,
the reference arrival uses ``R``, and ``settings.txt`` gives the testbench
``move_cycle`` and ``move_rx_delay`` so that it checks the frames at their
new phase. The run reads CORE_STATUS bit 0 and LANE_LOCK as 0 in the dropped
events and as set 3 events after the move. The generator refuses a change
outside -17 to +24 cycles, a lane that the change takes out of the skew
window, a readout record sent across event 593, and a write too close to
event 0 to leave 12 dropped events.

Cases
~~~~~

============  ======  =======  =======  ==========================================
Case          NCYC    Checked  Accepts  Content
============  ======  =======  =======  ==========================================
smoke         5460    78       2        random settings, random regions, showers,
                                        empty and saturated regions, 16 full-depth
                                        trees
errors        5460    78       2        3 corrupt frames on lane 5, 1 on lane 20,
                                        masked lane 27 with 3 CRC errors
eight         5460    79       1        8 block winners in most events, ties in
                                        the ranking
swap          16500   686      4        bank swap in mid-run, shadow write refused
                                        while armed, second orbit
full          22200   1008     23       accepts at the bucket limit,
                                        ``L1_LATENCY`` at its maximum, 4 foreign
                                        accepts, second orbit
overflow      15900   659      20       20 accepts in a row, the last 4 truncated
lanes         14800   646      4        corrupt and lost lanes, a masked lost lane
                                        (payload taken as 0), relock at event 0,
                                        drifting bunch clock, ``TTC_PHASE`` 2
clocks        7200    175      2        oscillator at +100 ppm, bunch clock at
                                        +2,100 ppm, ``CLOCK_COUNT`` read twice
bus           29500   1464     2        slow host, strobe held 4 µs, blocks
                                        without address phases, refused writes,
                                        swap command with nothing armed, every
                                        scorer copy read back in both banks
spy           40600   2080     4        two captures, readback, a word read
                                        during capture, two playbacks, a frame
                                        written by the host, every lane lost
resets        145000  875      2        lane reset, soft reset, bunch-clock stop
                                        and reset pin in mid-traffic, armed swap
eye           137000  1495     2        every lane at its own phase and centred
                                        by the eye scan, five lanes lost while
                                        their phases move by more than half a
                                        bit, no bus access after configuration
flash         62000   3269     4        flash sequence from event 100, about
                                        2,440 events long, fast host
rxmove        15600   620      2        ``RX_DELAY`` 80 changed to 85 at event
                                        520 while synchronized, lanes up to 19
                                        cycles early, an accept of a dropped
                                        event
rxlimit       6000    110      1        slot 5, ``RX_DELAY`` 68, ``TTC_PHASE``
                                        2, the smallest value the rule allows
rxbelow       16600   104      1        slot 5, ``RX_DELAY`` 62, ``TTC_PHASE``
                                        2, first orbit lost
upgrade       36600   1810     5        release 1.1 banks, both tree splits with
                                        every key in turn over 7 swaps, wide
                                        trees on slots 8 and 9, field saturated
                                        both ways, tied keys
compat        7200    176      2        release 1.0 bank whose wide trees use
                                        slots 8 to 15, frames from release 1.0
                                        rules
swap2         53400   2742     2        24 pairs of swaps between a release 1.1
                                        and a release 1.0 bank, RANK_KEY and
                                        SCORE2_SHIFT written as shadow writes
                                        reopen, then the release 1.1 bank
                                        reloaded by a release 1.0 loader
bus2          31500   1526     2        every illegal second-score setting before
                                        the swap and during the run, writes while
                                        armed, registers read from every copy
resets2       145000  876      2        the resets case with a release 1.1 bank,
                                        its registers read back after the resets
rxlower       15600   620      2        slot 3, ``RX_DELAY`` 103 changed to 95 at
                                        event 200, frames of events 582 to 593
                                        read as a receiver does
rxraise       15600   618      2        the same with ``RX_DELAY`` 123 changed
                                        to 133
rxnudge       15600   619      2        the same with ``RX_DELAY`` 103 changed
                                        to 101
marker        14400   626      3        marker bit inverted in the frames of
                                        event 114 on lane 7 and event 594 on
                                        lane 22, ``LANE_LOCK`` read after each
darklane      5460    79       0        empty regions, ``CAND_CUT`` 1, lane 10
                                        masked and dark, candidates counted at
                                        the output
============  ======  =======  =======  ==========================================

Readings of the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where the specification leaves a choice, the model takes the simplest reading
and keeps it in one place (``vectors.py`` for timing, ``readout.py`` for
records).

* A record starts in the readout frame sent with the output frames of the
  first event whose reference arrival is at or after the start of the
  accept's crossing, and records follow back to back in accept order. The
  card may decide a few cycles either way, so the readout lane is only checked
  when every accept lands 6 to 12 cycles before a reference arrival, that is
  when ``(RX_DELAY - 3 L1_LATENCY) mod 18`` lies between 6 and 12. Every case
  meets this, and the generator warns and leaves the readout lane unchecked
  otherwise.
* The records waiting at an accept are those queued or not yet fully built,
  the new one excluded. An accept is truncated when 16 full records wait.
* The accept number counts taken accepts since EC0, starting at 0. Accepts
  for other cards' crossings are not counted.
* The trailer carries the truncation count just after the record's own
  accept, so a truncated record counts itself.
* The readout lane frame sent with the output frames of event ``n`` is
  whitened as frame ``n``, and its marker is set on record headers only.
* A record carries the payload that the card received, also from a frame
  that failed its check.
* A lane that has lost 4 frames in a row, or has been reset, aligns within
  160 frames and locks on the next event 0 after that. A case where the lock
  could fall on either of two events 0 is refused. This holds for lanes in
  manual mode, which every configuration sets by writing DELAY_TAP.
* A lane left to the eye scan is taken to be centred no earlier than 64
  frames and 3 probes (0.75 µs each) after its frames return, and no later
  than a move of 127 taps, 160 frames and one scan of 48 µs for each lane of
  its side that returns with it (16 at start-up). It locks on an event 0
  between those bounds, and every event in between is left unchecked. The
  bounds hold only when every search tap (64, 32, 96) lies inside an eye, so
  the generator refuses a phase whose bit edge falls within 3 taps of one.
  The bit edge of a lane sits at ``(-phase mod 2083.3 ps) / 25 ps`` taps,
  because the sampling edges lie on the bit boundaries of the timeline.
* A core reset is given 20 µs, a bunch-clock stop and the reset pin 400 µs,
  to make the card ready again, more than the specification's maxima
  ("Resets and recovery"). Results are compared again from event 1 of
  the first orbit whose BC0 follows that and leaves 160 frames for the lanes.
* A spy or playback start names the crossing two before the event's own, and
  is decoded at least two events before it. Spy words hold the marker in
  bit 0 of nibble 0, and a frame played back at another event is scored as
  the captured region with the crossing of the new event.
* Events whose first window may enter while a BANK_SWAP command is on the
  line (reference arrival from 24 cycles before the start bit to 14 cycles
  after the parity crossing) are not checked and get no accepts.
* A masked lane carries zero bits in the generated regions and fails only in
  its CRC bits. The card takes its payload as 0 in any case, so events in
  which a masked lane is lost are compared in full.
* ``SHIFT f`` at ``0x0124 + f`` would put ``SHIFT 12`` on ``BANK_CTRL``
  (0x0130), so the configuration writes ``SHIFT 0`` to ``SHIFT 11`` only.
  Slots 8 to 15 read as 0 in release 1.0, so their shifts have no effect.
* The run-time bus operations assume that each one completes within the
  case's ``bus_spacing`` (120 cycles, 1 us, by default), because the swap
  command is placed in ``ttc.hex`` by that estimate. Blocks of ensemble
  accesses are given 64 cycles each.
* Shadow writes reopen in the cycle after the leaf read of the old bank's
  last window, 23 cycles after the reference arrival of its event. A plain
  write to the shadow bank is placed 40 cycles later. A write that must land
  as writes reopen starts 240 cycles earlier and is repeated while it is
  refused. The bus serves one access at a time, so the taken write lands
  somewhere in the access (about 46 cycles with the fast host) after the
  reopen. The swap2 case starts each of its 24 retries 2 cycles later than the
  one before, which moves the taken write across the whole access in steps
  of 1 to 3 cycles, as the host's strobe is taken on a ``clk50`` edge.
* A release 1.0 loader writes trees and the tree count and never words 1025
  to 1027. Words 1024 to 1027 are written in that order, so the tree count
  comes first.
* A core reset clears ACCEPT_COUNT and TRUNC_COUNT, so they are read only
  when no core reset comes between the last accept and the read.

Lane map
--------

``tools/lanemap.py`` derives the lane, nibble and nibble bit of every bit of
every tower row on both sides, and the inverse table, from the model's lane
bit map. Before it writes ``rtl/lane_map.vh`` it checks that every lane
payload bit carries exactly one stream bit and that the rows complete at
nibbles 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14 and 15. It also checks the scorer
entry table: each window has one entry, no earlier than its window row
completes, the last row waits exactly one cycle, no two entries of one scorer
are 4 cycles apart modulo 18, and each node memory port has at least 4 free
cycles per event. ``--check`` fails when the committed file is out of date.

Frame lock
----------

``tools/lock_sweep.py`` builds 720 frames of each payload pattern across an
orbit restart and checks every frame at all 72 bit offsets. A false lock
needs 64 passing frames in a row at a wrong offset. It also runs the search
rule (move one bit later after each failed check) from every starting offset.

==============  ==============  =========================  ===============
Payload         Right offset    Longest wrong-offset run   Search locks at
==============  ==============  =========================  ===============
all zero        every frame     2 (offset +38)             0
all one         every frame     1 (offset +5)              0
alternating     every frame     2 (offset +62)             0
period 7        every frame     2 (offset +52)             0
single bit      every frame     1 (offset +5)              0
frame toggle    every frame     2 (offset +55)             0
random          every frame     2 (offset +27)             0
==============  ==============  =========================  ===============

Without whitening and with a zero CRC seed (``--selftest-bad``) offset +1
passes 592 frames in a row for every pattern, which is the false lock the
seed and the whitening remove.

Tagging efficiency
------------------

We generate showers in a noise region with the realistic decode tables. A
prompt shower keeps most of its energy in depths 0 and 1 and is rarely late.
A displaced-like shower has a random decay depth that moves energy into
depths 2 and 3 and makes late timing codes more likely. An ensemble of 8
trees of depth 3 (expanded to depth 5 by the loader rule) is boosted by
greedy least-squares splits on the centre-window bins of 2000 events per
class. The efficiency is then measured with the bit-exact model on 2000 other
events per class, and an event is tagged when its first sent candidate scores
at or above the cut. Every test event has at least one candidate.

The figures come from
``PYTHONPATH=model python3 -m djtmodel.efficiency --events 2000``:

=========  ======================  ==================
Score cut  Displaced efficiency    Prompt acceptance
=========  ======================  ==================
-512       0.859                   0.289
-256       0.844                   0.232
0          0.768                   0.134
256        0.704                   0.070
512        0.657                   0.039
768        0.575                   0.019
=========  ======================  ==================

These samples are simple shower shapes, so the figures show that the engine
separates the classes as the features allow, not the physics reach of a
trained ensemble.

Late-showering jets
-------------------

A jet from a long-lived particle that decays inside the calorimeter starts
its shower deeper and later than a prompt jet. The second score is meant to
find such jets among prompt jets and the softer jets that make up most of the
rate. We generate all three over pile-up with the realistic decode tables
(``samples.pileup_region``, ``jet_shape`` and ``add_jet``).

=============================  ===================  ==================  ==========
Parameter                      Late-showering       Prompt              Soft
=============================  ===================  ==================  ==========
peak code of the centre tower  34 to 56             34 to 56            20 to 40
deep share ``d``               0.35 to 0.9          ``|N(0, 0.25)|``,   as prompt
                                                    0.3 to 0.7 in one
                                                    jet of four
chance that a jet tower is     0.6                  0.05                0.05
late
=============================  ===================  ==================  ==========

Every draw is uniform unless written otherwise. Each of the eight outer
towers of the jet's window takes the peak code less a spread of 12 to 44
codes. Depths 0 to 3 take the shares ``1 - d``, ``1 - 0.6 d``, ``0.2 + 0.8 d``
and ``0.1 + 0.8 d`` of that code, each moved by up to 0.2, and a late tower
gets timing code 8 to 15 (class 2 or 3 with the realistic ``TCLASS``), an
in-time tower 0 to 7. Pile-up fills half of the towers with codes of 0 to 7
in depths 0 and 1 and 0 or 1 in depths 2 and 3, and 40% of it comes from an
earlier crossing, with timing codes 8 to 15. Where a jet and pile-up share a
tower, the tower takes the timing of whichever has more energy codes. The
rare late tower of a prompt jet and the pile-up are what the second score
must not take for a late-showering jet.

The jet's own window in the test samples below (5,000 late-showering, 5,000
prompt and 20,000 soft jets) shows why slots 8 and 9 were added. The figures
are the mean and, in brackets, the 10th, 50th and 90th percentiles.

====  ===========================  ===================  ============  ==========
Slot  Feature                      Late-showering       Prompt        Soft
====  ===========================  ===================  ============  ==========
5     towers passing the ratio     5.1 (0/6/9)          1.2 (0/0/5)   1.1 (0/1/3)
      cut
6     delayed towers               5.3 (3/5/7)          0.6 (0/0/2)   1.2 (0/1/3)
8     delayed energy               1263 (459/1118/      121 (0/0/     69 (0/38/
                                   2256)                404)          177)
9     towers both delayed and      3.0 (0/3/6)          0.1 (0/0/0)   0.1 (0/0/0)
      passing
====  ===========================  ===================  ============  ==========

Soft jets have more delayed towers than prompt jets, because their weaker
towers lose more often to late pile-up, and slot 6 counts those towers like
the towers of a late shower. Their delayed energy, though, stays below 177 in
nine soft jets of ten, against a median of 1,118 for late-showering jets, so
slot 8 gives late pile-up little weight. One prompt jet in four is rich in
hadrons and passes the ratio cut in up to 5 towers, but those towers are in
time. Slot 9 therefore stays at 0 in nine prompt or soft jets of ten, while a
late-showering jet has 3 such towers at the median.

The second score comes from a generated ensemble, fitted to these generated
events and not trained on any real sample.
``PYTHONPATH=model python3 -m djtmodel.efficiency --late --events 5000``
boosts trees by greedy least-squares splits (learning rate 0.5, leaves scaled
by 1,024 and limited to 12 bits, thresholds at the 5th to 95th percentiles
of each bin) on the bins of the jet's window, from 3,000 late-showering jets
(label +1) and 1,500 each of prompt and soft jets (label -1), all drawn with
seed 1. It measures on other events, drawn with seed 1,001. The bank that it
scores with has these trees:

* trees 0 to 11, the first score: 12 trees of depth 3 fitted on slots 0 to 7
  to the displaced-like and prompt showers of "Tagging efficiency", as a
  release 1.0 displaced-jet ensemble would be;
* trees 12 to 15, the second score: 4 trees of depth 5 fitted on slots 0 to 9
  to the late-showering jets against prompt and soft jets.

Its registers are ``TREE_COUNT`` 12, ``SCORE2_TREES`` 4 and ``SCORE2_SHIFT``
4, the smallest shift that keeps 99.9% of the training events' second scores
inside the field. ``RANK_KEY`` is 1 for the second score and 0 for the first.
For release 1.0, two ensembles are fitted to the same late-showering sample
on slots 0 to 7 only: 4 trees of depth 5, as many as the second score has,
and 16 trees of depth 3, the whole ensemble. An event is tagged when the
largest second-score field (or first score) among its sent candidates
reaches the cut, and the cut is the lowest one that tags at most 1% or 0.1%
of the soft jets.

=========================  =========  =====  ===============  ==========
Score                      Soft jets  Cut    Late-showering   Prompt
                           tagged            jets tagged      jets tagged
=========================  =========  =====  ===============  ==========
second score field         0.95%      43     96.3%            3.6%
second score field         0.08%      61     33.6%            0.5%
first score                0.84%      998    81.2%            1.8%
first score                0.08%      1038   17.0%            0.5%
release 1.0, 4 trees       0.69%      874    94.0%            3.6%
release 1.0, 4 trees       0.08%      974    9.3%             0.7%
release 1.0, 16 trees      0.95%      909    94.3%            4.6%
release 1.0, 16 trees      0.10%      1094   14.3%            0.3%
=========================  =========  =====  ===============  ==========

At 1% of the soft jets the second score tags 96% of the late-showering jets,
2 points more than an ensemble without slots 8 and 9, and it takes fewer
prompt jets than the 16-tree one. At 0.1% it keeps 34%, twice as many as the
first score and more than twice as many as either ensemble of release 1.0. The scores take
discrete values (the field moves in steps of 16 in the sum of the leaves),
so the cuts reach the target only approximately, as the second column shows.
The 0.1% points rest on about 20 soft jets above the cut, so their
late-showering efficiencies are uncertain by several points. Like the
figures above, these come from simple generated shapes and show what the
features allow, not what a trained ensemble would reach on data.
