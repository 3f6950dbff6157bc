Microarchitecture
=================

The RTL is Verilog-2005 that Yosys (``read_verilog``), Verilator and Icarus
all accept. One module per file in ``rtl/``. Memories are written as
behavioral arrays that Yosys maps to DP16KD or distributed RAM, except where
a unit needs a primitive. Simulation models of the ECP5 I/O and clock
primitives that the tools do not model are in ``sim/ecp5/``.

Event frame
-----------

Everything after the receivers runs in ``clk120`` and follows the event frame
from ``bx_frame``:

=============  =====  =====================================================
Signal         Width  Meaning
=============  =====  =====================================================
``fc``         5      0 to 17, the nibble of the current event that the
                      receivers present in this cycle
``fn``         10     event number, 0 to 593
``fvalid``     1      the frame is synchronized: BC0 adopted and the frame
                      forced where ``RX_DELAY`` and the slot place it,
                      since the last change of either
``bx``         12     current crossing
``bx_phase``   2      0 to 2, cycle within the crossing
=============  =====  =====================================================

In the cycle where ``fc == k``, ``link_rx`` presents nibble ``k`` of event
``fn`` from every lane (registered outputs). Downstream units carry their own
delayed copies of ``fc``, ``fn`` and valid strobes. Every unit has a fixed
latency, stated in its header comment and below, and no unit stalls.

Modules and latencies
---------------------

=================  =======================================================  =========
Module             Function                                                 Latency
=================  =======================================================  =========
``clock_gen``      left and right EHXPLLL, crossing-phase detector
``rx_phy``         one side: ECLKSYNCB, CLKDIVF, 16 DELAYF and IDDRX2F,     with
                   16 phase-compensation buffers into ``clk120``, the       link_rx,
                   side's ``eye_scan``                                      6 (P_rx)
``eye_scan``       one side: delay taps of the 16 lanes, search, eye scan
                   and centring in ``clk50``, probe in ``clk120``, host
                   manual mode
``lane_rx``        one lane: bit alignment, frame search, CRC, lock,
                   loss, skew buffer with valid tags and frame numbers
``link_rx``        32 ``lane_rx`` with shared event-frame read control
``payload_path``   de-whitening, spy capture and playback memories          1
``tower_decode``   row unpacking, 24 decode table memories, per-tower        2 to 6
                   moments (72 MULT18X18D), totals, ratio (6 MULT18X18D),
                   timing classes
``row_extract``    one side's row bits from its last three nibbles, two
                   4:1 muxes of LUT4 and PFUMX per bit
``window_summer``  window sums of energies, moments and delayed energy      with
                   for each completed window row, 6 summer lanes that bin   decode, 9
                   and hand over
``scorer``         16 tree pipelines, leaf sum, second score, ranking key,  13
                   bank registers
``tree_pipe``      one tree: root registers, node block RAM, leaf RAMs
``feature_mux``    8-bit feature select from LUT4, PFUMX and L6MUX21
``feature_pair``   slot 8 or 9 for a wide tree, one LUT4 per bit
``leaf_add``       signed sum of two leaves or partial sums, carry chain
``bank_ctrl``      bank selection, swap arming, shadow-write blocking
``overlap_rank``   overlap removal and ranking by key, block winners        5
``tx_frame``       output payload, readout payload, whitening, CRC,         28 after
                   fixed frame start                                        nibble 17
``tx_phy``         six ODDRX1F serializers in ``clk240``                    2 (P_tx)
``accept_path``    accept buffer, derandomizer, readout records, busy
``regbus``         register bus pins, ``clk50`` registers, delay taps,
                   core handshake, reload pulse
``core_regs``      core registers and the memory access port
``ttc_rx``         timing-line sampling and command decoding
``bx_frame``       crossing counter, BC0 checks, event frame
``clock_monitor``  bunch clock monitor, PLL and core reset sequencing
``reset_tree``     kept core reset copies, two registers deep               2
``avocado_top``    the card
=================  =======================================================  =========

The decode and summer latency runs from the cycle in which the payload path
presents nibble 15 to the entry of windows 36 to 39. It includes one register
between the two units, on every row field but the ratio-cut flags, because
the placer puts them far apart and the summer's adders follow the decode's
output registers directly. The cut flags cross in the summer's own count
registers instead (see "Summer hand-over").

The output framing decides in the load cycle of a frame whether each result
lane takes its candidates from ``r_cands`` in the next cycle. It compares the
ranking's ``r_valid_ahead`` and ``r_fn_ahead``, which are ``r_valid`` and
``r_fn`` one cycle early, so the cycle before nibble 0 only selects between
``r_cands`` and the stored result. The latest result that a frame can take is
unchanged. ``r_valid_ahead`` is not gated by the ranking's reset, and the
framing clears its take flags through the synchronous reset of their
flip-flops instead. Both reset copies assert and release together, so the
flags are cleared in exactly the cycles in which the ranking is in reset, and
no reset copy reaches the compare. The moments are formed
per tower in the decode, where M_k of a window is the sum over its nine
towers of the per-tower sums of W[k][d] times E_d. This is the same integer
as the specification's sum of W[k][d] times S_d, and it takes the
multipliers out of the path from the last row to the scorers.

Flip-flops that are copied to keep a fan-out local (the link read control per
group of eight lanes and its slot per lane, the bank register per scorer,
the frame counter's copies for the link and the payload path, the payload
path's copies of ``pl_fc`` for the decode and the accept path, the reset
tree, the decode's row select, table ports and configuration per tower
column and the summer's shift per moment bin) are registers declared with
``keep``, because Yosys merges equal flip-flops otherwise. The attribute
stays on the register's wire and does not reach its flip-flop by itself: in
the release 1.0 netlist the six bits of ``bank_copy`` were one flip-flop, and
a kept register absorbed an unkept register with the same inputs in another
unit. ``flow/synth.tcl`` therefore sets keep on the flip-flop of every
register declared with keep, before the flip-flops are mapped, and every
copy is a kept register of its own.
``tools/shared_logic.py`` lists every such case in a flattened netlist.

The core reset from ``clock_monitor`` reaches the units through
``reset_tree``, two kept registers per unit, per scorer and per group of
eight lanes. In run 3 the single reset register drove the whole die and its
route took 7.05 ns. Every copy is released exactly two cycles after the
source, so the units still leave reset in the same cycle, and the monitor
reports the core alive only three cycles after the release.

Fan-out kept local
------------------

The payload path has one whitening generator per group of eight lanes, and
``bx_frame`` registers ``frame_zero`` for the restart at nibble 0 of event 0,
because in run 4 the restart's compare and the mask's route to all 128 XORs
made the worst clk120 path. The output framing takes nibbles 1 to 15 of each
lane from a shift register loaded with the payload, so the CRC sees no 16:1
mux on the nibble count.

The link's event 0 flags take ``fn_zero``, which ``bx_frame`` registers as
``fn == 0``, and every lane registers its event number compares against the
group's ``rd_number`` in the cycle before the read of the last nibble, when
the number no longer changes. Both compares would otherwise cross the die
on paths of four to eight LUT levels.

The tower decode keeps each tower column together. The four energies of a
tower come from four tables in the block RAM row, and their sum must reach
the address of the tower's reciprocal table in the next cycle. While the
weights, the deep mask, the cut, the row number and the host port were
registered once for all six columns, the placer spread the tables of one
tower over more than 60 tiles and that sum missed 160 MHz. Every column
now has its own copy of these registers, so that the tables of a tower share
nets only with each other. The row flag and step are copied per column as
well, and ``row_extract`` cuts the rows out with two logic levels instead of
four, in the way ``feature_mux`` uses the slice multiplexers.

Every register that the host writes in ``core_regs`` takes its clock enable
straight from a strobe flip-flop for its address (``write_strobe``,
``weight_strobe`` and ``shift_strobe``), because LANE_MASK, the weights and
the shifts are placed beside their units across the die. The address is
compared against each register's address in the cycle after the access is
latched, and the checks of a write other than the run lock are registered in
H_PRE2. The strobe is then formed in H_DECODE through one LUT and is high
exactly in H_EXEC, the cycle of the write.

Masked lanes
------------

The payload path clears a masked lane's nibbles through the synchronous
reset of ``pl_nib``, driven by a registered copy of LANE_MASK
(``payload_clear``), so the mask adds no LUT between the lane receivers and
the tower tables. ``pl_nib`` therefore has no asynchronous reset. The core
reset sets ``payload_clear`` instead, which clears ``pl_nib`` at the first
clock edge inside the reset. The spy writes from ``capture_nib``, a second
register of the plain nibbles, so it still captures what a masked lane sends.

Delayed features in the summer
------------------------------

Slots 8 and 9 are formed from fields that the summer already receives with
each tower row: the delayed flag comes with ``row_valid``, the total ``T`` a
cycle later and the ratio-cut flag three cycles later. Each total is
registered in ``delayed_total``, and the synchronous reset of that register
clears it when the tower is not delayed, so the mask takes no LUT. The row,
pair and window sums of the delayed energy then run one cycle behind those
of the totals. The window sum is binned by a plain shifter (``x>>SHIFT[8]``,
with the clamp taken from the bits above bit 7) and registered, so the bin
reaches the window bus with the other features 4 cycles after ``row_valid``
and the summer's latency is unchanged. Slot 9 counts the towers that are
delayed and pass the ratio cut. The delayed flags wait three cycles in a
shift register for the ratio-cut flags of their row, and the AND of the two
is counted like slot 5.

Every window now takes 80 bits on the window bus, in the lane slots and on
``f_vec``. The upper four bits of slots 5, 6 and 9 are always 0, and
synthesis removes their flip-flops. ``NFEAT`` below 10 drops the upper slots
at the lane output.

Each running sum of the summer adds the new row's three-tower sum, formed
once, to the stored row or pair sum. Release 1.0 wrote the new row out again
in each of its three sums, and Yosys merged every sum into one multi-operand
adder whose first levels are full adders in LUT4. Written this way, the
energy and moment sums of release 1.0 take 6,940 LUTs instead of 9,116 (the
summer synthesized alone, counted as in the specification's "Resources"),
with the same results. Slots 8 and 9 add about 890 LUTs to that, so the
summer with ten features is 1,285 LUTs smaller than the summer of release
1.0. Out of context both seeds keep more than 20 MHz above 160 MHz.

==============================  =======  ======  ======  =====  ======  ======
Summer                          LUT4     CCU2C   LUTs    FF     Seed 1  Seed 2
                                                                MHz     MHz
==============================  =======  ======  ======  =====  ======  ======
release 1.0                     6,848    1,134   9,116   4,111  191.2   164.7
release 1.0, sums rewritten     4,672    1,134   6,940   4,111
release 1.1                     5,379    1,226   7,831   4,797  186.5   182.0
==============================  =======  ======  ======  =====  ======  ======

Summer hand-over
----------------

The six summer lanes sit beside their scorers on both sides of the die, so
every path from the summer's central registers into a lane is a long route.
Four measures keep every path into the lanes, except those of the moment
bins, at three LUT levels or fewer, with no cycle added:

- The summer takes the ratio-cut flags from the decode a cycle ahead of the
  ratios, three cycles after ``row_valid``, with no register of the card in
  between. Two ``window_count`` instances register the window counts of the
  cut flags and of the late flags (cut and delayed) in that cycle. These
  registers take the place of the flags' register from decode to summer, and
  the lanes see only the count's bin, two LUT levels from a flip-flop. The
  bin takes its shift as a one-hot pick (``shift_pick``), so the shift is two
  levels from the lanes as well.
- ``window_count`` adds the three flags of the new row to a stored count
  from their parity, their majority and the carry out of bit 0, which puts
  each count two LUT levels after the decode's flag register, and three for
  the late flags, whose mask takes the first. It carries ``keep_hierarchy``.
  Written inside the summer, the mapper shared the parity of the flags
  between the sums and took up to five levels, because the paths were short
  against the summer's adders.
- The window bus carries one flag per window row (``bus_rows``) in place of a
  valid bit and a row number. A lane's slot enables are these flip-flops, or
  one LUT for a slot that takes windows of two rows, and the one window of
  lanes 0 to 3 that goes straight from the bus tests the flag of row 3.
- The frame cycle is kept one-hot. Each lane ORs the bits of its entry cycles
  into its take selects, one or two LUT levels from the frame counter.
  ``take`` itself is gone, since the slot select is zero outside the entry
  cycles.

The window test of the row history (``ok_1``) keeps the test that the last
row followed the one before it from the last row, in ``link_low`` and
``link_high``. The compare of the new row with the last is kept as bit pairs
and groups of four with disjoint inputs, which gives three levels, because a
shared group lets the mapper chain the compare again.

The levels below count from flip-flop to flip-flop on the summer synthesized
with ``synth_ecp5 -nowidelut`` behind a copy of the card's register from
decode to summer. An entry into a carry chain counts as one level and the
chain itself as none.

=======================================  ==========================  ============
Start                                    End                         LUT levels
=======================================  ==========================  ============
decode's ``row_pass``                    cut-flag counts             2
decode's ``row_pass``, ``delayed_wait``  late-flag counts            3
counts, ``shift_pick``                   lanes' ``slot_vec``         2 (lane 4 3)
counts, ``shift_pick``                   ``f_vec``                   3
window row flags (``bus_rows``)          slot enables                1
window row flags (``bus_rows``)          ``slot_full``, ``f_valid``  2
frame cycle                              take selects                2
row registers                            ``ok_1``                    3
=======================================  ==========================  ============

Lane 4 needs a level more into its slots, which take windows of two bus
columns. The moment bins keep three levels to the window bus and four to
``f_vec``.

Feature selects
---------------

Each tree selects three 8-bit features per cycle (the root's, port A's and
port B's), 288 selects in the six scorers. Mapped onto LUT4 alone an 8:1 mux
takes seven LUT4 per bit. ``feature_mux`` instantiates it as four LUT4, two
PFUMX and one L6MUX21 per bit, which are the slice's own wide-function
multiplexers, and folds the zero for feature index 8 to 15 into the LUT4.
The synthesis option ``-nowidelut`` only keeps ABC from building wide
functions on its own, which made the scorers larger when tried. Alone, one
tree pipeline went from 306 to 205 LUT4.

Scorer logic in slice primitives
--------------------------------

A few more places in the scorer are built from primitives, or written so
that Yosys cannot merge them, because the generic mapping costs LUT4 that
the slice already has. Alone, one tree pipeline now takes 191 LUT4 and 15
CCU2C, and one scorer 3,250 LUT4 and 348 CCU2C, against 205 and 3,770 (with
276 CCU2C) before.

The leaves of each tree sit in four 16-word RAMs, the even and odd children
of each bank. All four are read into registers in stage 8. In stage 9 one
LUT4 per bit picks the bank of each pair and clears the bit beyond the tree
count, and the slice's PFUMX takes the level-4 compare. Reading a 32-word
RAM put a 2:1 mux on the bank between the RAM and its register instead.

The leaves are added in pairs on carry chains. Yosys merges a sum of four
operands into one ``$macc`` and builds its first two levels as full adders
in LUT4, which costs 20 more logic cells for each sum of four leaves. ``leaf_add``
therefore carries ``keep_hierarchy``, like ``summer_lane``.

Port B of each tree selects from the feature vector that port A used two
cycles before. A window at stage 3 or 7 was at stage 1 or 5 then, and since
no two entries are four cycles apart the port A choice was made for the
same window. The scorer keeps one 2:1 mux of the features and a two-stage
copy for port B instead of a second mux.

With these, a scorer takes 4,008 LUTs on the CI netlist (LUT4 plus two per
CCU2C) against 3,200 in the requirements' estimate, 24,048 for the six
against 19,200. The estimate leaves 200 per tree, and our trees take 221:
96 for the three 8-way feature selects, whose PFUMX and L6MUX21 are not
counted, and the rest for the node-record muxes, the compares and the leaf
select. The remaining 472 per scorer are the host access and the leaf sum.
The leaves' 12 DPR16X4 per tree take slice places that no LUT count shows.
A smaller tree needs another node-record format or a second block RAM port
in the leaf-read cycle, and the ensemble format and intake schedule are
fixed, so the scorers stay above the estimate.

Ranking key in overlap removal
------------------------------

Overlap removal compares the ranking key ``s_key`` wherever release 1.0
compared the first score, in the 288 pair compares and in the 28 rank
compares between block leaders. Each window slot holds the key, the first
score, the second score field and the energy bin. The key is needed only
for compares and the other three only for the output, so we carry them
apart. The block select of stage 2 takes the leader's key and index, which
is all that the rank compares read. The three output fields (32 bits)
follow a stage later from a registered one-hot copy of the block leaders
into ``winner``, and the slot select of the last stage carries 38 bits per
candidate instead of 30. The latency is still 5 cycles.

With the wider slots the unit spread out in placement, and two paths missed
160 MHz out of context, one after the other. The first ran from the leader
keys through the rank compare chain and three LUT levels into the counts
(153.8 and 156.6 MHz on seeds 1 and 2). A block's found bit now leads the
compare key, so the counts take one LUT after the chain. Stage 2 registers
the survivors ORed per block row (``found_row``), and one LUT ORs the three
rows into the top of the chain while the carry runs up from the key. The key
is stored with its sign bit inverted, so the chain starts straight from the
registers. The second path ran from the event start through the decode of
the phase count into every slot and compare enable (157.4 MHz on seed 2).
These enables (``phase_enable``) are now decoded a cycle ahead from the next
state of the count. The schedule check still reads the count itself, so
``r_sched_err`` behaves as before.

==============================  =======  ======  ======  =====  ======  ======
Overlap removal                 LUT4     CCU2C   LUTs    FF     Seed 1  Seed 2
                                                                MHz     MHz
==============================  =======  ======  ======  =====  ======  ======
release 1.0                     2,940    1,397   5,734   2,459  161.8   160.7
release 1.1                     3,905    1,404   6,713   3,654  170.7   173.6
==============================  =======  ======  ======  =====  ======  ======

The 979 LUTs more go to the separate select of the output fields and the 8
more bits of the slot select. This growth lies outside the tenth that the
requirements allow the summers and scorers.

Second score
------------

Release 1.1 lets a bank give its last 0, 2 or 4 trees to a second score and
choose the key that overlap removal ranks by (the specification, "Second
score and ranking key"). The tree pipelines, the entry schedule and the leaf
adder stay as they were. The scorer's outputs leave in cycle 13, one cycle
later than in release 1.0, and the output framing absorbs that cycle from its
reserve, so the pins stay at 36 cycles.

Trees 12 to 15 are built with ``WIDE`` set and also select slots 8 and 9.
Their 8:1 select of slots 0 to 7 is unchanged, because it ends the
compare-to-register path of the node-read cycle. Slots 8 and 9 take a path of
their own beside it. ``feature_pair`` picks one of the two by index bit 0 in
one LUT4 per bit, and its fourth input clears the result when the window's
bank has no second score. For ports A and B the result goes to a register of
its own, which its synchronous reset clears unless the index is 8 or 9, and
it is ORed into ``x_a_held``, ``x_b_held`` and ``x_leaf`` in the next cycle,
which only registers anyway. The root's pair joins ``x_b_held`` in the LUT
that already chooses between the root and port B. A wide tree synthesized
alone takes 235 LUT4 against 192 for the others, about two more per bit of
each of its three selects. Trees 0 to 11 read slots 8 to 15 as 0, as before.

The bank's ``SCORE2_TREES``, ``RANK_KEY`` and ``SCORE2_SHIFT`` are taken with
the window's bank in cycle 8, beside the tree count, and carried to cycle 12.
The wide selects read whether the bank has a second score straight from its
register in cycles 0 to 7. That gives the same result, because a bank is
only written while none of its windows is in flight: shadow writes are
refused while a swap is armed and until the old bank's last window has read
its leaves.

The tree count mask also takes trees 16 - n to 15, so their leaves always
arrive. In cycle 10 the quad register of trees 12 to 15 takes their quad sum,
the pair sum of trees 12 and 13, or 0, and a second register takes 0, the
pair sum of trees 14 and 15, or the quad sum. That second register is the
second score Z. The first score is summed in cycle 11 as before, now into an
internal register, and cycle 12 forms the outputs from the two:

- The key compare is the sign bit of the 17-bit difference of the first
  score and Z, so the carry chain ends in a sum bit and only the key select
  follows it. With the signed compare that Yosys builds for ``>``, two more
  LUT levels followed the chain, and seed 1 of the scorer alone reached only
  157.6 MHz.
- Z is shifted by 8, 4, 2 and 1 in that order, because the large steps leave
  the fewest bits for the later ones. Only shifts of 0 to 5 can leave more
  than 8 bits, which a chain of sign compares over bits 12 to 7 detects. The
  negative limit (-128) is the output register's synchronous reset value and
  the positive one takes the spare input of the last step's LUT4, so forcing
  the limits needs no LUT of its own.

MEM_DATA words 1024 to 1027 take the tree count's path through the host
access, which now decodes address bits 1:0 as well. The write checks of the
specification ("Memories behind MEM_DATA") are decoded from the bits, like
the tree count's. For example, a tree count above 14 is bit 4 or bits 3:0 all
set, and one above 12 is bit 4 or bits 3:2 both set with bit 1 or 0.
``SCORE2_TREES`` is kept as a 2-bit code, 1 for two trees and 2 for four, and
read back shifted left by one. A tree count write that is taken clears the
three registers of its bank. Like the tree count, they have no reset.

One scorer grows as below, synthesized with ``synth_ecp5 -nowidelut`` alone
and flattened as in ``make ooc``, and in the card's CI netlist, which keeps
the hierarchy. LUTs count LUT4 plus two per CCU2C, as under "Scorer logic in
slice primitives".

======================================  ======  =====  =====  ==========
One scorer                              LUT4    CCU2C  LUTs   Flip-flops
======================================  ======  =====  =====  ==========
release 1.0, flattened (``make ooc``)   3,250   348    3,946  4,391
release 1.1, flattened                  3,597   357    4,311  4,706
release 1.0, CI netlist                 3,312   348    4,008  4,391
release 1.1, CI netlist                 3,661   357    4,375  4,706
======================================  ======  =====  =====  ==========

A scorer grows by 365 LUTs flattened and by 367 in the CI netlist, 9.2% of
4,008, so the six grow by 2,202 against the tenth of 24,048 (2,405) that the
upgrade may take. The parts below were measured by synthesizing the scorer
alone without each in turn.

=================================================  ====  =====
Part                                               LUT4  CCU2C
=================================================  ====  =====
wide selects and their pair registers              188
shift and saturation of the second score           55
score gating in cycle 10                           34
key compare and select                             15    9
bank registers, write checks, settings from cycle  60
8 to 12
=================================================  ====  =====

Placed and routed alone against 160 MHz (``make ooc``), the scorer reaches
176.7 and 175.3 MHz on seeds 1 and 2, where release 1.0 reached 176.4 and
176.6. The worst path of both seeds is the node memory's output into the
``h_b`` register, as before.

Receiver logic
--------------

Each entry of a lane's phase-compensation buffer in ``rx_phy`` is written
through its own clock enable. Written as a part-select indexed by the write
pointer, Yosys built a shifter of about 16 LUT4 per lane out of it. In
``lane_rx`` the frame count and the count of good frames in a row are
cleared through the synchronous reset of their flip-flops, which keeps the
clear off the counters' data inputs.

Memory access port
------------------

``core_regs`` reaches every memory through one request port per owning unit.
A request is a one-cycle ``mem_req`` pulse with ``mem_we``, ``mem_addr``
(16 bits) and ``mem_wdata`` (16 bits) held until the unit answers with a
one-cycle ``mem_ack`` carrying ``mem_rdata`` and ``mem_err``. A unit answers
within 40 cycles. Only one request is outstanding at a time.
