Verification
============

The card is checked at the pins against the bit-exact model. The card
testbench (``tb/tb_top.v``) plays the model's lane, timing-line and bus
vectors and compares every frame of the six output lanes bit for bit, and the
unit testbenches do the same for each unit alone. Two further runs use the
same testbench: the coverage build, which starts every register at a random
value and counts the RTL lines that the cases reach, and the synthesized
netlist with models of the ECP5 cells. The modules that synthesis builds from
slice primitives are proved equal to their behavioural form.

=========================  =====================================================  ==========
Target                     Run                                                    Where
=========================  =====================================================  ==========
``make coverage-smoke``    smoke case, coverage build, random initial values      CI
``make netlist-cells``     block RAM and multiplier models against their RTL      CI
``make equiv``             primitive forms proved equal to their behavioural RTL  CI
``make smoke-primitives``  smoke case with the primitive forms simulated          CI
``make xcheck``            smoke case in Icarus, no unknown control output        CI
``make coverage``          every case, merged line coverage, at least 90%         outside CI
``make netlist-smoke``     smoke case on the release netlist                      outside CI
=========================  =====================================================  ==========

Random initial values
---------------------

The coverage build is made with ``--x-initial unique --x-assign unique`` and
run with ``+verilator+rand+reset+2 +verilator+seed+N``, where ``N`` is
``COV_SEED`` (1 unless set). Every register, memory and undriven net then
starts at a value drawn from the seed. A design that reads such a value
before writing it gives a different result for another seed, while the plain
build starts from zeros and passes. The seed is printed
with each result, and ``make coverage-smoke COV_SEED=N`` repeats a run.

Verilator 5.046 with ``--coverage-line`` can get one construct wrong. When
the index of a part-select of a vector wider than 64 bits calls a function,
the function carries coverage counters and is no longer folded to a
constant, and the generated code may compute the word offset from the index
of the previous evaluation. The plain build is correct. The tower decode cut
its rows this way until it was retimed, and its coverage build failed every
run. The summer lanes of release 1.1 hit it again when their feature
vectors grew from 64 to 80 bits: the slot loads of lanes 4 and 5 took the
column of the previous load, and the coverage smoke case failed 75 of its
checks while every plain case passed. Their columns now come from a
constant table built at elaboration, proved equal to the earlier form with
Yosys. A wide part-select with a function call in its index is therefore
best avoided, or its index taken from a constant table. ``coverage-smoke``
fails when such a select changes a result, and ``tb_window_summer`` built
with the coverage options fails on the summer's form (575 of 2,560
checks). The record of the coverage runs in
``runs/`` shows the fault.

Four-state run
--------------

``make xcheck`` (``tb/xcheck/run.sh``) plays the smoke case on the RTL in
Icarus, with the clock and I/O models of ``sim/ecp5``. Icarus starts every
register and memory word unknown (x), so a register that the card reset
leaves alone can show at the pins as x once it reaches them. The testbench
(``tb/xcheck/tb_xcheck.v``) releases ``rst_n`` at 200 ns, polls
GLOBAL_STATUS until the core is ready and reads the registers with a stated
reset value, the registers of both banks included. It then makes the
bring-up accesses of the vectors and plays their lanes, timing line and run
accesses until the last output frame has left.

Writing the decode tables and the shadow bank through MEM_DATA would take
more than two hours in Icarus (19,465 accesses of about 0.4 us, at about
1 us of simulated time per second). The testbench therefore places the
words that sit in block RAM (the 18,432 table words and words 2 to 63 of
every tree) in the memories before it releases ``rst_n``, and sets every
word that the configuration leaves unwritten to 0, as the device holds it
after configuration. The words held in registers still go over the bus: words 0
and 1 of each tree (the root record) and the tree count. So do every other
bring-up access and the read-backs of the tables and the bank, with MEM_ADDR
written again where a preloaded word would have advanced it.

The lanes need one more change of order. Until the traffic starts, every
lane is dark and hunts between the search taps, and each side's engine moves
one lane at a time, so the moves to the manual taps of the configuration
(DELAY_TAP 0 in the smoke case) can take up to 16 times 5.5 us per side. The
testbench writes the manual taps right after the reset values have been read
and starts the timeline no earlier than 88 us after the last of them. Every
lane then locks on the first event 0, as the model expects, and the run
checks what the card testbench checks: every bring-up and run access, and
every output nibble that the model checks on the six output lanes.

From the release of ``rst_n`` to the end the testbench samples the control
outputs every 1.7 ns, off the grid of every clock: ``bus_ack_n``,
``bus_err_n``, ``busy``, ``tx_p``, ``led``, ``flash_cs_n``, ``reload_n``, and
``bus_ad`` whenever the host does not drive it. The bus has the pull-ups of
the backplane, so an idle bus reads high and an unknown output enable reads
as x. The run passes when no sample holds an x, every access passes, at
least one frame is compared and none differs from the model, and no frame
header on output lane 0 fails its check byte from the first event that the
model checks. A missing vector file, a time-out or a log without the verdict
fails it. ``+force_x_ns=T`` drives ``busy`` to x for 20 ns from T ns, to see
the run fail.

The card is ready 171.2 us after the release, the manual taps are written
by 214.1 us, the bring-up accesses end at 278.6 us and the traffic runs from
302.3 to 347.9 us. The 472 compared frames are those of the six lanes
for the 79 events that the model checks in full, each with one to five
candidates, and for the last event, cut by the end of the vectors.

==================================  =======  =======  ========  ======  ======  ========
Run                                 Samples  Unknown  Compared  Differ  Result  Time
==================================  =======  =======  ========  ======  ======  ========
smoke                               204,549        0       472       0  pass    293 s
smoke, ``+force_x_ns=330000``       204,549       11       472       0  fail    298 s
==================================  =======  =======  ========  ======  ======  ========

The times are those of the simulation alone on one core of a loaded
machine, and the vectors and the build add about 5 s. The run also fails,
with no verdict in its log, when ``XCHECK_TIMEOUT`` (1,800 s unless set)
stops it, and when a vector file is missing.

Icarus takes an x in an ``if`` or ``case`` condition as false, so an
unknown can become a wrong but known value on its way to the pins. With the
memories left unknown, for example, ``tx_p`` carries no x, and the run sees
the fault only as frames that differ from the model and as x on ``bus_ad``
in the read-backs.

The bank registers (the tree count, ``SCORE2_TREES``, ``RANK_KEY`` and
``SCORE2_SHIFT`` in ``scorer`` and the root records in ``tree_pipe``) have no
reset, because the bank survives every reset, and configuration clears them.
Their initial values of 0 say so to the simulators. Right after core ready
the run reads the four registers of both banks and expects 0. Without the
initial values these reads put x on ``bus_ad`` (377 unknown samples).

Line coverage
-------------

``tb/run_cov.sh`` builds the card testbench once, plays each case with its
own coverage file, merges the files with ``verilator_coverage`` and writes
the table below with ``tb/cov_table.py``. The lines counted are those that
carry a Verilator line-coverage point, one for each block of statements and
each branch. The run
fails when a case fails, when a case leaves no coverage file, when the merged
data has no line of ``avocado_top``, or when the total is below 90%.
``unreached.txt`` in the output folder lists every line that no case reached.
``make coverage-smoke`` takes about 5 minutes, and ``make coverage`` about
40 minutes with one run at a time (``COV_JOBS=1``).

The figures come from the release run of release 1.1
(``runs/2026-12-26-release-1.1-regbus-4``, commit ba8a840) and all 28
runs of ``make coverage``: bus, bus2, clocks, compat, darklane, eight,
errors, eye, flash, lanes, marker, orbit, overflow, resets, resets2,
rxbelow, rxlimit, rxlower, rxmove, rxnudge, rxraise, smoke, spy, swap,
swap2, update, upgrade and the reset mode of full. All passed, and the
total of 94.8% meets the 90% that the specification asks for.
``fallback_top`` is not part of the card and has no figure, and
``leaf_add`` and ``row_extract`` have no line that Verilator counts. The
groups of unreached lines below were counted on commit 5450007 (275 lines,
90.4%), before the flash, eye and clocks cases; the release run leaves 171
lines unreached.

=================  =====  =======  =======
Module             Lines  Reached  Percent
=================  =====  =======  =======
``accept_locate``      7        7    100.0
``accept_path``      317      315     99.4
``avocado_top``       46       46    100.0
``bank_ctrl``         29       29    100.0
``bx_frame``         152      141     92.8
``clock_gen``         12       12    100.0
``clock_monitor``    111       98     88.3
``core_regs``        272      265     97.4
``eye_scan``         212      198     93.4
``feature_mux``        1        1    100.0
``feature_pair``       1        1    100.0
``flash_spi``        207      199     96.1
``lane_rx``          167      167    100.0
``link_rx``           22       22    100.0
``overlap_rank``     236      178     75.4
``payload_path``     218      214     98.2
``regbus``           171      163     95.3
``reset_tree``         9        9    100.0
``rx_phy``            76       73     96.1
``scorer``           213      205     96.2
``summer_lane``       82       69     84.1
``summer_mult``        7        7    100.0
``sync_bit``           7        7    100.0
``sync_reset``         4        4    100.0
``tower_decode``     176      162     92.0
``tower_recip``       14       14    100.0
``tower_table``       10       10    100.0
``tree_pipe``         77       77    100.0
``ttc_rx``            63       60     95.2
``tx_frame``         143      140     97.9
``tx_phy``            38       38    100.0
``window_count``      22       22    100.0
``window_summer``    188      186     98.9
total              3,310    3,139     94.8
=================  =====  =======  =======

The 275 lines unreached on commit 5450007 fell into six groups.

- Flash port (114 lines). No case of that run issued a flash command, so
  most of ``flash_spi`` and its read path in ``regbus`` stayed unreached.
  The flash case, added since, reaches 199 of the 207 lines of ``flash_spi``
  by itself (seed 1). The other 8 are the time-out and the failed write
  enable, which only the unit testbench provokes.
- Constant functions (64 lines). The window orders and block masks of
  ``overlap_rank`` and the column function of ``summer_lane`` are evaluated
  while the model is elaborated, so no case can reach them. Without them the
  total is 92.5% and ``overlap_rank`` is fully reached.
- Faults and values that no case provokes (63 lines): a BC0 at the wrong
  crossing in ``bx_frame``, a timing command with bad parity or an unknown
  code in ``ttc_rx``, a PLL that never locks and the retry state in
  ``clock_monitor``, the receiver restart in ``rx_phy``, a core access that
  is abandoned, times out or names an unmapped address in ``core_regs`` and
  ``regbus``, a spy memory or decode table address out of range, a refused
  scorer write, a negative window feature in ``window_summer``, a late
  ranking result in ``tx_frame`` and the simulation checks of ``scorer``.
- Eye scan (22 lines). No case accesses EYE_STATUS or EYE_CTRL, so no
  rescan is requested, and no probe fails at its start or loses the lane's
  alignment.
- ``default`` arms of state machines whose states are all decoded (9 lines).
- Registers that no case reads (3 lines): the BC0 and command error counters
  and a reserved address.

Commit c9dbf9e, before the flash port and the eye scan were added to the
card, reached 2,219 of 2,427 lines (91.4%) with the seven cases it had.

RX_DELAY and the first synchronization
--------------------------------------

Three card cases check where the event frame is placed. The rxmove case
writes ``RX_DELAY`` from 80 to 85 at event 520 while the card is
synchronized. Lane 31 arrives 19 cycles early, so the change takes it to
the early edge of the skew window. Every output frame is compared with the model: the events before
the write, the dropped events 540 to 592 with both flags and no candidate,
the truncated record of an accept for event 545, and the frames from event
0 of the next orbit on, 36 cycles after the new reference arrival. Events
520 to 539, where the drop cannot be placed exactly, are not checked, and
event 593 is checked only by the receiver check below. The rxlimit case runs
slot 5 at ``RX_DELAY`` 68 and ``TTC_PHASE`` 2, exactly at the rule of 83
cycles, and matches the model from event 0 on, every frame at 36 cycles.
The rxbelow case runs the same card at ``RX_DELAY`` 62, reads CORE_STATUS
bit 0 and LANE_LOCK as 0 halfway through the first orbit and matches the
model from event 594 on.

The card's own edge was found with the rxbelow case file at other values.
It failed on those three reads at ``RX_DELAY`` 67, 66, 65, 64 and 63 with
``TTC_PHASE`` 2 and at 61 with ``TTC_PHASE`` 0, because the card had
synchronized in the first orbit, and it passed at 62 with ``TTC_PHASE`` 2
and at 60 with ``TTC_PHASE`` 0. These runs are not repeated in CI.

Each check was seen to fail. With ``bx_frame``, ``avocado_top`` and
``fallback_top`` as in release 1.0, the rxmove case fails 144 of 3,718
frames and 4 bus reads, because the events after the write are sent at the
old place without a flag and the card stays synchronized, and the resets
case, which now watches the error light after the reset pin as well,
fails on it::

    ERROR: led[3] lit in normal running at 9108333.3 ns

With only the drop taken out of ``bx_frame``, ``tb_ttc_frame`` fails 5 of
its 37 checks, the first being "frame dropped after an RX_DELAY change".

Frames read as a receiver reads them
------------------------------------

The model comparison covers only the frames that the model can place, so
the card testbench also reads the output and readout lanes the way a
receiving card does (``tb/receiver_checks.vh``). It takes a frame whose CRC
passes, de-whitens it as the frame of the event that its place on the frame
grid gives, and judges the content from the specification alone. A frame
that fails its CRC is dropped by a receiver and is left alone here.

In a case with an ``RX_DELAY`` write, every frame of events 582 to 593 is
read this way on all six lanes, on the old grid up to the new place of event
593 and on the new grid from there, so the frame in the place of event 593
and any old frame that the move cuts short are both read. The output lanes
must carry the crossing, both error flags, bank bit 0 and eight empty slots,
and the readout lane a frame of 0 payload without a marker. The cases keep
their accepts far enough from event 582 that no record is being sent then.
After a write that lowers ``RX_DELAY`` the old frame of event 592 is still
being sent when event 593 begins at its new place. The model leaves its
nibbles from there on unchecked, which keeps 10 of them after a lowering by
8 and 16 after a lowering by 2.

=======  ====  ============  ==============  =======================
Case     Slot  RX_DELAY      Write at event  Skew of the lanes, bits
=======  ====  ============  ==============  =======================
rxmove   5     80 to 85      520             0 to 76
rxlower  3     103 to 95     200             32 to 96
rxraise  3     123 to 133    200             0 to 56
rxnudge  3     103 to 101    200             8 to 96
=======  ====  ============  ==============  =======================

A lowering by 1 or 2 cuts only CRC nibbles of the old frame, so rxnudge
checks that the frame in the place of event 593 is still right when the
whitening has not been disturbed.

With the ``no_candidates`` setting the testbench counts the candidates of
every checked event in its five output frames and fails on any slot whose
window index is not 63. The darklane case uses it. Every region is empty,
so the only code in use is 0, which the realistic tables decode to 0, and
``CAND_CUT`` is 1, so no window can become a candidate. Lane 10 is masked
and its line is held low for the whole run, as for a lane that is not
fitted. The model knows no payload for the dark lane and compares only the
header of output lane 0, so the count at the output is what checks that a
lane without a valid frame puts nothing into the towers.

Lane errors that cost one event
-------------------------------

The marker case inverts the marker bit of one frame and leaves the CRC of
the correct frame, so that frame fails its check. Lane 7 gets a marker in
its frame of event 114, and lane 22 loses the marker of its frame of event
594, which is event 0 of the second orbit. The model expects the data error
on those two events alone, and every other output frame up to event 624 is
compared with it. LANE_LOCK is read as all ones at events 116, 300 and 596.

Each of these checks was seen to fail on commit e32f95a. The rxmove, rxlower
and rxraise cases fail 6 receiver checks each, one per lane, all on the frame
in the place of event 593, for example in rxlower::

    ERROR: lane 0 frame at cycle 14714, read as event 593: passes its CRC but is not the dropped-frame content

The darklane case counts 203 candidates, found in every one of the 80
events it reads, and the marker case fails 865 of 3,748 frames and all three
LANE_LOCK reads. The rxnudge case passes there, as it should, because a
lowering by 2 leaves the whitening of the next frame in step.

Flash update and reload
-----------------------

The field update is checked at three levels. The pytest of
``tools/flash_update.py`` (``tests/test_flash_update.py``, in ``make
model``) plays the sequence on a register model of the flash master written
from the specification. The fallback image's testbench (``make unit``) and
the card's update case (``make cardtests``) play it at the pins against the
behavioural flash model of the flash case, with the delays of the flash
timing budget.

Both testbenches take their files from ``tb/unit/gen_update.py``, which
writes a made-up bitstream of 845 bytes into the build folder: the header
that ``ecppack`` writes (``Part: LFE5U-85F-8CABGA381``), the preamble, a CRC
reset, the IDCODE check with the LFE5U-85F's IDCODE and random bytes, so
three whole pages and 77 bytes of a fourth. It also writes the bytes as hex
for the checks, and runs ``tools/flash_update.py`` on the bitstream with the
model's JEDEC ID, as a user would. The testbench reads the sequence file as
written and fails on any line that it cannot parse. The update case runs
with traffic on every lane, and every output frame is compared with the
model throughout.

=============================  ==========================================================
Step                           Checked
=============================  ==========================================================
Interrupted update             An older image fills sector 0x40 and a pattern sector
                               0x41. The sequence is played up to its third PROGRAM
                               start, after the erase and two later pages. The first
                               page is blank, the two pages equal the bitstream, the
                               rest of the sector is blank, no reload pulse came, and
                               the flash saw one erase and two programs.
Whole update                   The same file is played again from its start. Every
                               line passes, every page is programmed once and the page
                               at 0x400000 last, the flash holds the bitstream at
                               0x400000 with 0xFF after it to the end of the sector,
                               sector 0x41 is unchanged, and the flash model saw no
                               protocol or timing violation. ``reload_n`` then gives
                               one pulse of exactly 64 ``clk50`` cycles and is released,
                               and RELOAD reads 0.
RELOAD start during an ERASE   Bus error, FLASH_STATUS still busy after it, RELOAD
                               reads the arm alone, no pulse in 128 cycles. Once the
                               erase ends, a start with the same arm gives one pulse of
                               64 cycles.
RELOAD start during a READ     Bus error, no pulse, and a later write of 0 clears the
                               arm.
PROGRAM across a sector        Refused with a bus error from 0x42FF80 (256 bytes),
                               0x43FFFF (2 bytes) and 0xFEFF01 (into the golden jump's
                               sector 0xFF). The master stays idle, the flash is never
                               selected, and sectors 0x42, 0x43, 0x44, 0xFE and 0xFF
                               are unchanged.
Sector edge                    The last page of sector 0x42 is programmed exactly,
                               sector 0x43 is unchanged, and a READ from 0x42FF80
                               crosses into sector 0x43.
=============================  ==========================================================

In the card the reload pulse reconfigures nothing, so the card runs on
after it and its frames are still checked. On the card the frames end with
the pulse.

===================================  =======  ==============================================
Run                                  Result   Time
===================================  =======  ==============================================
``tests/test_flash_update.py``       19 pass  0.5 s
``tb_fallback_top``                  245      7 s to run, about 30 s with its build
                                     checks
card case ``update``                 102,690  about 23 s for the vectors (252,000 cycles)
                                     checks   and 64 s to run, of which 45 s is the
                                              configuration
===================================  =======  ==============================================

Each check was seen to fail. In the fallback testbench, one program word
changed in the sequence file failed the read-back at its line and stopped
the play before the reload, the first page moved ahead of the others failed
the interrupted update's blank first page, and a line with a two-digit
field was reported as not understood. The card case failed with the first
page moved ahead as well. With the flash busy term removed from the RELOAD
start in a copy of ``regbus``, the fallback testbench reported both starts
as not refused and the pulses that followed. With the page-crossing check
removed from a copy of ``flash_spi``, it reported the program across
sectors 0x42 and 0x43 as not refused and the flash as selected. The pytest
failed with the first page programmed first, and with an image one byte
larger than the primary region accepted.

Not covered: the whole sequence of a real packed bitstream runs only on the
pytest's register model, because its 1.9 million accesses would take hours
in the card testbench. A real ``ecppack`` output of 280,317 bytes and one of
1,927,725 bytes (a small design, compressed and not) were turned into
sequences and played on that model, and the flash then held each file. The
master's time-out and a failed write enable are reached only by its unit
testbench. The flash model checks the setup and hold of ``flash_mosi`` and
that the clock is low at select and deselect, but not the chip-select setup,
hold and high times. A host time-out on the last RELOAD write, as on the
card, is not simulated.

Handshake answers
-----------------

Two unit testbench assertions check what the ``clk50`` side takes from a
handshake with ``clk120``. In ``tb_regbus``, every core access that ends
without a bus error must carry exactly the data and error that ``core_regs``
raised its acknowledge with, because these cross without a synchronizer. In
``tb_eye_scan``, the engine must score every probe as the testbench's own
count of its frame checks.

Both were seen to fail on copies of the testbenches that cut the handshake.
With ``regbus`` taking an acknowledge while ``core_ready`` was low, a lock
loss placed at 80 points over the first 240 ns of a core read ended 6 reads
with data 0 and no bus error, and the assertion flagged each. With the probe
outcome taken from a plain ``clk120`` register, a core reset within 20 ns of
a probe's acknowledge made the engine score 19 of 40 such probes wrongly.
These sweeps are not part of CI.

Register bus after a reset
--------------------------

``tb_regbus`` plays 5,602 accesses, reads of VERSION and writes of
GLOBAL_CTRL, each after its own ``rst_n`` pulse. ``bus_ale`` rises 0.1 to
158.8 ns after ``rst_n`` in 2.3 ns steps and stays high for 80.55 to
110.05 ns, and the strobe falls 0 to 29.9 ns after ``bus_ale``. Every access
must be acknowledged, a served read must return 0x0101, and every decode
must be at the host's address. 5,440 are served and 162 end with a bus
error, each of them with ``bus_ale`` low again by the fifth edge after
``rst_n`` rises. On a copy of ``regbus`` without its ``address_taken`` flag the
sweep fails: 55 reads return ID's 0xD17A and 110 accesses are decoded at
address 0.

Netlist simulation
------------------

``tb/run_netlist.sh`` writes the release netlist as Verilog with
``write_verilog -noattr`` and builds the card testbench on it in place of the
RTL. Internal names are hidden first (``rename -hide``), which cuts the
generated C++ from 566 MB to 131 MB, and the C++ is compiled with ``-O1``.
The netlists of commits c9dbf9e and 0d8e028 passed the smoke case bit for
bit, 467 frames and 20,045 checks each, every frame 36 cycles after its last
input word, and so did the release netlists of commits 13f3bde (the
release run) and a195b31 (run 12): 467 frames and 20,117 checks, the build
and run in 41 and 44 minutes after synthesis. The target stays outside CI.

The cells come from four places.

====================================================================  =====================================
Cells                                                                 Model
====================================================================  =====================================
LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4              Yosys ``ecp5/common_sim.vh`` and
                                                                      ``ecp5/ccu2c_sim.vh``, copied into
                                                                      the build folder without the pad
DP16KD, MULT18X18D, TRELLIS_IO                                        ``sim/ecp5/netlist``
EHXPLLL, DCCA, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX1F, USRMCLK  ``sim/ecp5``, as for the RTL
bus tristate (``$_TBUF_``)                                            Yosys ``simcells.v``
====================================================================  =====================================

The installed Yosys declares DP16KD and MULT18X18D without behaviour, so we
wrote both from the primitive descriptions, for the modes that Yosys maps our
RTL to and no others. DP16KD has 18-bit true dual-port sides with byte
enables on AD1:0, and the 36-bit pseudo dual-port form in which port A
writes DIB:DIA with byte enables on ADA3:0 and port B reads into DOB:DOA.
Reads are registered once (``NOREG``), and the three write modes are kept.
MULT18X18D has input, pipeline and output registers on any of the four
clock, enable and reset lines, and signed or unsigned operands. Any other
width, output register mode or ``MULT_BYPASS`` stops the simulation with an
error. ``tb/run_cells.sh`` synthesizes a small design with each form
(``tb/netlist/cells_dut.v``) and compares the netlist with its RTL over
20,000 random cycles. The models follow our reading of the vendor documents
and have not been compared with hardware.

Primitive forms
---------------

Yosys defines ``SYNTHESIS`` for every file it reads, and four modules then
instantiate ECP5 primitives in place of their behavioural code: the feature
select (``feature_mux``), the wide trees' select of slots 8 and 9
(``feature_pair``), the row cut-out (``row_extract``), the leaf select of
``tree_pipe``, and the multiplier of ``summer_mult``. The testbenches run
the behavioural code, so a primitive form that differs from it passes every
RTL case and fails only on the netlist. ``make equiv`` and ``make
smoke-primitives`` close that gap.

``make equiv`` (``tools/equiv.sh``, which runs ``flow/equiv.tcl`` once per
row) reads a module twice: once as simulated, with ``-nosynthesis``, and once
as synthesized, with the installed Yosys cell models (``ecp5/cells_sim.v``)
read as ordinary modules and flattened into it. The two are proved equal with
Yosys at the parameters that the card uses.

==================  =================================  ==================================  ======  =====
Module              Parameters                         Primitive form                      Method  Time
==================  =================================  ==================================  ======  =====
``feature_mux``     ``NFEAT`` 8                        LUT4, PFUMX, L6MUX21                equiv   < 1 s
``feature_pair``                                       LUT4                                equiv   < 1 s
``row_extract``                                        LUT4, PFUMX                         equiv   7 s
``tree_pipe``       ``NFEAT`` 10, ``WIDE`` 0 and 1     leaf select, three feature selects  equiv   2 s
                                                       and in wide trees three pair
                                                       selects
``summer_mult``     ``INPUT_REG`` 1, ``OUTPUT_REG`` 0  MULT18X18D                          miter   < 1 s
``leaf_add``        ``WIDTH`` 12 and 14                ``synth_ecp5`` netlist, CCU2C       miter   1 s
``port_b_compare``                                     CCU2C, as written and synthesized   both    < 1 s
==================  =================================  ==================================  ======  =====

The equiv method (``equiv_make``, ``equiv_simple``, ``equiv_induct``,
``equiv_status -assert``) pairs the wires, registers and memory words of the
two forms by name and proves every output and register for every cycle.
``summer_mult`` names its registers differently in the DSP model, so it goes
through a miter and ``sat -tempinduct`` from an all-zero start. The installed
Yosys declares MULT18X18D without behaviour, so that proof uses our model
from ``sim/ecp5/netlist``. The model starts its registers at zero and the
RTL has no initial values, so the proof drops the model's own values, which
lets Yosys fold the SIGNED registers, whose inputs are tied high. These then
read 1 from the first cycle instead of the second, which changes no product,
because the operand registers also start at zero. ``leaf_add`` is proved in
the form that reaches the card, the ``synth_ecp5`` netlist (7 and 8 CCU2C)
against ``a + b``. ``port_b_compare`` in ``tests/cases`` is the carry-chain
compare described below.

A proof fails when it finds a difference, when it ends undecided, when one
solver call runs past 300 s or the proof past 900 s, or when the primitive
form holds no primitive. A module in ``rtl/`` with an ```ifdef SYNTHESIS``
branch of slice logic and no row fails the target as well. The two top
levels also instantiate the ``reload_n`` pad (TRELLIS_IO) under
``SYNTHESIS``, so that its output enable comes straight from a register.
That branch holds no logic to prove, and no proof is made of it: the
tristate of the pad cannot be told apart from a driven level in the Yosys
proof, which treats high impedance as undefined. Instead ``make
smoke-primitives`` plays the reload checks through the pad in the card image.
Verilator cannot build the installed pad model when its output enable comes
from logic, so this run and the netlist run take ``sim/ecp5/netlist/TRELLIS_IO.v``
and a copy of the installed models without the pad, made in the build folder
by ``tools/ecp5_cells.sh``. The fallback image's pad form is not simulated. Every run also plants five
differences in copies of the source, each of which must be found:

==================  ======================================  ==========================  ======
Module              Planted difference                      Found at                    Time
==================  ======================================  ==========================  ======
``feature_mux``     inputs of PFUMX ``low_quad`` swapped    ``x``, 8 of 136 bits        < 1 s
``tree_pipe``       inputs of PFUMX ``pick`` swapped        ``leaf``, 12 of 3,757 bits  10 s
``tree_pipe``,      slots 8 and 9 swapped in                pair registers and root     13 s
wide                ``feature_pair``                        pair, 32 of 3,804 bits
``summer_mult``     ``SIGNEDA`` tied low                    counterexample at cycle 2   < 1 s
``port_b_compare``  root and level features swapped         ``greater``                 < 1 s
==================  ======================================  ==========================  ======

The whole target takes about 36 seconds on one core. The log of the planted
feature select ends with::

      Unproven $equiv $auto$equiv_make.cc:258:find_same_wires$412: \x_gold [4] \x_gate [4]
    ERROR: Found 8 unproven $equiv cells in 'equiv_status -assert'.

``make smoke-primitives`` builds the card testbench with ``-DSYNTHESIS`` and
plays the smoke case, so the primitive forms run inside the card. The slice
primitives come from the installed ``cells_sim.v`` as it lies, and the
multiplier from ``sim/ecp5/netlist``. Verilator reads ``cells_sim.v`` with
``NO_INCLUDES`` defined, because the file includes ``cells_ff.vh`` twice,
and it needs no other change. The scorer's and the output framing's own
simulation checks sit under ```ifndef SYNTHESIS`` and are left out. The
target first checks that the preprocessed RTL holds LUT4, PFUMX, L6MUX21 and
MULT18X18D. It passed with 467 frames and 20,045 checks in 163 s on two
cores, build included. With the planted feature select above, the same
run failed 184 of 467 frames, the first at cycle 4043::

    ERROR: lane 0 frame at cycle 4043: nibble 3 is 0, expected f
    frames: 283 passed, 184 failed

Carry-chain compare of port B
-----------------------------

A port B compare of ``tree_pipe`` built on a carry chain passed in RTL and
failed once synthesized (``runs/2026-12-21-fill``). It was never committed,
so we rebuilt it from the run record (``runs/2026-12-21-carry-compare``).
The cause was most likely a difference between its primitive form and its
behavioural form. The CCU2C model, synthesis and a simulation race are ruled
out for the rebuilt form.

The chain has four CCU2C. Each half gets the threshold bit on A, the select
on B and the two candidate feature bits on C and D, and its LUT4 gives the
propagate, the picked bit equal to the threshold bit. The CCU2C takes the
carry generate from the quarter of the same LUT4 at C = D = 0, which must
be the inverted threshold bit, so the threshold has to sit on A or B. With
INIT 0xA695 and a carry-in of 0 the carry out is exactly ``x > h``.

Written this way, the chain is proved equal to its behavioural form, both as
instantiated and as synthesized (``make equiv``), and the scorer synthesized
with it passes the scorer testbench on the netlist (38,881 windows). With the
two candidates exchanged in the primitive form only, the RTL testbench still
passes, because it runs the behavioural branch, and a check of the chain
against its own pin order passes as well. The synthesized scorer then fails
24,926 windows, of the same order as the 23,241 that were recorded, and
``make equiv`` fails at the compare output of ``tree_pipe``. The original
cannot be recovered, so we cannot say which pins it exchanged. Since this is
no tool fault, no workaround is needed, and the compare can come back in its
rebuilt form once the scorer needs the 16 LUT4 per tree.

Planted faults
--------------

``make mutants`` plants each row of ``tests/cases/mutants.tsv`` in a copy of
the tree and fails unless the row's check fails on that copy. Rows are drawn
by ``tools/mutants.py draw`` from a fixed list of operators and are only ever
added. Rows 7 to 9 were drawn for release 1.1 from the lines changed since
release 1.0 (``--since 13f3bde``), in the scorer, the wide trees' pair path
and overlap removal. A line inside an ``ifdef SYNTHESIS`` branch is seen only
by synthesis, so its row is checked by ``make equiv`` and not by a unit
testbench.

Before any row is planted, every check that the selected rows name runs
once on the tree as it is and must pass. Without this a check that fails
anyway would count every fault as caught. It was seen to fire while the
overlap removal testbench still drove no key: row 8 stopped with "check
fails without a fault" and the testbench's 155 failures.
