Displaced-jet tagger card: specification
=========================================

The card is one LFE5U-85F, speed grade 8, in the 381-ball package. It receives
one calorimeter region per event on 32 LVDS lanes, decodes the 72 towers,
forms the 40 core windows with their features, scores each window with a tree
ensemble, removes overlapping windows and sends the best eight candidates on
five LVDS output lanes, a fixed 36 core cycles after the last input word.
Accepted events are read out on a sixth output lane.

Six cards take events in turn. The card handles crossing ``b`` (0 to 3563)
when ``b mod 6`` equals its slot, which is the geographic address modulo 6.
Its events in an orbit are numbered ``n = (b - slot) / 6``, from 0 to 593.
Every lane carries one frame per event, so each lane runs continuously.

Numbers in this document are decimal unless written ``0x``. Bit 0 is the least
significant bit of a field. "Cycle" means one period of the 120 MHz core clock
(``clk120``), three to a crossing.

Region, towers and windows
--------------------------

The region is 12 towers in eta (rows ``r`` = 0 to 11) by 6 in phi (columns
``c`` = 0 to 5). Rows 0 and 11 and columns 0 and 5 are the halo. A tower word
has 28 bits:

======  ======================================
Bits    Field
======  ======================================
5:0     depth 0 energy code
11:6    depth 1 energy code
17:12   depth 2 energy code
23:18   depth 3 energy code
27:24   timing bits
======  ======================================

The core is rows 1 to 10 by columns 1 to 4. Window ``w = 4i + j`` (``i`` = 0
to 9, ``j`` = 0 to 3) is centred on tower ``(i+1, j+1)`` and covers rows
``i`` to ``i+2`` and columns ``j`` to ``j+2``.

Input lane frame
----------------

A lane runs at 480 Mb/s, so a frame of 72 bits lasts one event (six
crossings). Line bit 0 is sent first. The receiver sees the frame as 18
nibbles, nibble ``k`` holding line bits ``4k`` to ``4k+3`` with the earliest
bit in nibble bit 0.

==========  =====================================================
Line bits   Content
==========  =====================================================
0           marker, 1 in the frame of event 0 and 0 otherwise
1 to 63     payload bits 0 to 62, whitened
64 to 71    CRC, most significant bit first
==========  =====================================================

Whitening
~~~~~~~~~

The whitening sequence ``w_i`` comes from a 15-bit shift register ``s``
loaded with all ones at the start of the frame of event 0. Each step forms
``x = s[14] xor s[13]``, shifts ``s`` left by one with ``x`` entering at bit 0,
and gives ``w_i = x`` for step ``i`` (counting from 0 after the load). Line
bit ``j`` (1 to 63) of the frame of event ``n`` is payload bit ``j-1`` xor
``w_(64n+j)``. Steps ``64n`` (the marker position) are taken and not used, so
the sequence advances 64 steps per frame, and it restarts every orbit. The
marker and the CRC bits are not whitened.

The same rule applies to the output lanes and to the readout lane, with their
own frames of event ``n``.

CRC
~~~

The CRC is CRC-8 with polynomial ``x^8 + x^2 + x + 1`` (0x07), seed 0xFF and
no final inversion, over line bits 0 to 63 as they are sent (marker and
whitened payload). For each bit ``d`` in order, ``f = crc[7] xor d``, ``crc``
shifts left by one, and if ``f`` is 1 it is xored with 0x07. Line bits 64 to
71 carry ``crc[7]`` down to ``crc[0]``. The check therefore needs no knowledge
of the whitening sequence.

Lane bit map
~~~~~~~~~~~~

Lanes 0 to 15 enter on the left side and carry columns 0 to 2. Lanes 16 to 31
enter on the right side and carry columns 3 to 5. Each side sends its half of
the region as a stream of 1008 bits, row after row. Stream bit ``s`` is bit
``s mod 28`` of the tower in row ``s div 84`` and column ``(s mod 84) div 28``
of that side's half (plus 3 on the right side).

The stream is dealt out nibble by nibble across the side's 16 lanes. Nibble 0
of each lane has three payload bits, later nibbles four:

* ``s < 48``: lane ``s div 3``, payload bit ``s mod 3``;
* ``s >= 48``: with ``t = s - 48``, lane ``(t mod 64) div 4``, payload bit
  ``3 + 4 (t div 64) + (t mod 4)``.

Row ``r`` is complete at the end of nibble 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
and 15 for ``r`` = 0 to 11, and window row ``i`` is complete with row ``i+2``,
at nibbles 4, 5, 6, 8, 9, 10, 12, 13, 14 and 15. ``tools/lanemap.py``
generates the table ``rtl/lane_map.vh`` from these rules and checks the scorer
intake schedule against it.

Lock, loss and lane errors
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane receiver searches the 72 possible bit offsets of the frame. It checks
one frame at a candidate offset and moves one bit later when the check fails.
A lane is aligned after 64 passing frames in a row at one offset. It is locked
once it is aligned and the marker has arrived in the frame that the card reads
as event 0, with no marker in any other event. A locked or aligned lane that
sees 4 invalid frames in a row (failed CRC, slot not written, or marker where
it is not expected or missing where it is) returns to search and relocks by
itself.

Each lane numbers its own frames from 0 to 593. Every frame takes the
previous number plus one, and 0 after 593. The lane counts from the first
marker frame that passes its check while it is aligned, and stops when
alignment is lost. Until it counts, a frame whose marker is set takes the
number 0 instead, unless the frame before it had its marker set too. A
counting lane numbers its frames without looking at the marker, because the
number is needed from the first nibble and the check comes only with the
last. A frame that fails its check therefore never moves the numbering, and a
bit error that sets the marker of event 114 or clears the marker of event 0
costs that event alone. When a marker frame with a number other than 0 passes
its check, set markers restart the numbering again until a marker frame
numbered 0 passes, so a lane whose source has moved its orbit can lock at its
next marker frame. Each skew-buffer slot keeps the number of its frame and
whether the lane was counting. When event ``n`` is read from a slot whose
frame is valid but was numbered other than ``n``, the frame is out of step.
The lane is then no longer locked and gives no valid frame for that event,
but it stays aligned, because an out-of-step frame counts as valid for the
loss rule. A lane that arrives later than the skew window therefore stays
aligned and never locks.

An event has a data error when any lane that is not masked (``LANE_MASK``) is
not locked, or its frame of that event is missing or fails its check. The
results of such an event are sent with every candidate empty and the data
error flag set.

The payload of a masked lane is taken as 0, energy codes and timing bits
together, whether or not its frame is valid. Its towers and its frame in the
readout record are 0, while the spy memory still captures what the lane
sends. A lane that is not masked reaches the towers whatever its state,
because the check of the latest lane ends after the first tower rows of the
event are decoded. Its invalid frames set the data error instead.

Receive timing and the skew window
----------------------------------

Each side's lanes are captured by IDDRX2F gearing on that side's 240 MHz edge
clock and divided clock, and pass through a four-entry phase-compensation
buffer into ``clk120``. Bit alignment, the frame check and lock run in
``clk120``. Each lane then writes its frames into a skew buffer of two frame
slots, selected by the event parity, each slot with a valid tag that is set
when the frame's last nibble is written and cleared when the core reads it in
a valid event frame (reads while the card is not synchronized leave it).

The core reads the skew buffers two nibbles ahead of the event frame, so
the frame is forced to nibble 16 of event 593 three cycles before nibble 0
of event 0, and runs into event 0 on its own. The first event 0 after
synchronization is then read whole and valid from nibble 0. Forced straight
to nibble 0, it lost tower row 0 and read nibbles 0 and 1 from the old
frame's addresses, yet was sent without an error flag.

The core reads nibble ``k`` of event ``n`` from every lane at a fixed point of
its event frame. The reference arrival of event ``n`` is the cycle in which
the last input word (nibble 17) of its frames is at the pins for the latest
lane that can still be read. It is ``RX_DELAY`` cycles after the first cycle
of crossing ``b(n)``. A lane may arrive up to 24 cycles earlier than the
reference arrival (the skew window). All latency figures refer to the
reference arrival.

Changing RX_DELAY
~~~~~~~~~~~~~~~~~

The host sets ``RX_DELAY`` at bring-up, but a write while the card runs is
taken as well, for example in a timing scan. ``bx_frame`` derives the frame
position from ``RX_DELAY`` and the slot all the time. When a write moves
it, the frame is dropped at the next end of an event (``fc`` 16), within 40
cycles of the register taking the new value, and the card is not
synchronized until the frame is forced to its new place at the next event 0
there, as after a BC0. That takes at most one orbit (89.1 µs). In between:

* every output frame carries the data error and the timing error, no
  candidate and bank bit 0;
* no lane is locked, and CORE_STATUS bit 0 and ``led[1]`` are clear;
* an accept gets a truncated record with the data error set, because its
  event never reaches the accept buffer.

The event that is being read when the frame is dropped is still sent in
full. The output frame that is being sent when the frame moves (of event
592 or 593) is cut short, and a whole frame of event 593 follows at the new
place, whitened as frame 593 like any other. The frames of event 0 start 36
cycles after its new reference arrival. The lanes themselves do not move,
so after a write that raises ``RX_DELAY`` by ``d`` cycles a lane is read
correctly only while it arrives no more than ``24 - d`` cycles ahead of its
old reference arrival. A write of the value already held changes nothing.

The frame is dropped only between two events, because a frame cut in the
middle of an event leaves the scorers with the windows of that event's
first rows alone, and overlap removal then flags a scheduling fault on
``led[3]``. In release 1.0 a write moved the frame in this way without a
flag, which is what lit ``led[3]`` after the reset pin in the resets case,
where the host writes ``RX_DELAY`` again after the card has synchronized
with its reset value of 0.

We take the write rather than refuse it while the card is synchronized,
because the card synchronizes by itself at the first BC0 after every reset,
which would leave the host only the time up to that BC0 for the write, and
because a trigger operator expects a timing register to act and the events
around the change to be flagged. It is also the cheaper choice in the RTL, a
compare and a gate in ``bx_frame`` against a refusal that needs the frame
state in the register bank.

Input delays and eye centring
-----------------------------

Every lane passes a DELAYF of 128 taps (0 to 127) before its gearing. We
assume 25 ps per tap, as the simulation model does, so the taps span 3.2 ns
and one bit of 2.08 ns is 83 taps. The delay per tap is not calibrated on the
device, and the real figure varies with process, voltage and temperature
(assumed). One engine per side (``eye_scan`` in ``rx_phy``, in ``clk50``)
sets the taps of its 16 lanes. It visits the lanes in turn and works on one
lane at a time. Each lane is in one of four states, which the host reads in
EYE_STATUS.

=====  ========  ===========================================================
State  Name      Meaning
=====  ========  ===========================================================
0      waiting   automatic, not centred, delay parked at a search tap
1      scanning  automatic, held while its eye is measured
2      centred   automatic, delay at the centre of the last scan
3      manual    delay follows DELAY_TAP (a DELAY_TAP write, or EYE_CTRL
                 bit 0 clear)
=====  ========  ===========================================================

Scan
~~~~

A waiting lane is parked at its search tap, first 64. Once its receiver is
aligned there (64 good frames in a row, see "Lock, loss and lane errors"), the
engine holds the lane. A held lane keeps its bit offset whatever its checks
say, does not lose alignment and is neither locked nor valid, so its events
carry the data error like those of a lost lane. The engine then probes the
delay, first at the search tap and then every 4 taps downwards until a probe
fails or tap 0 has passed, and every 4 taps upwards from the search tap until
a probe fails or tap 127 has passed (the last step up is 3 taps, from 124). A
probe passes when the frame check passes on 4 frames in a row, after 2 frames
that are skipped because they can hold bits taken before the last step. The
delay is then moved to the middle of the outermost passing probes, rounded
down, and the hold is released. The lane keeps its alignment and locks at the
next read of event 0. EYE_STATUS reports the centre and the eye width, which
is the distance between the outermost passing probes.

Because the bit offset is frozen, a probe beyond either edge of the eye fails,
so a scan measures only the eye that contains the search tap. With the search
tap in the middle of the range, that eye is whole when the edge below it sits
at tap 44 or lower, and is cut by one end of the range otherwise. For example,
with an edge at tap 10.5 the probes pass from 12 to 92 and the delay ends at
52, about 42 taps from both edges. With an edge at 63.3 they pass from 64 to
127 and the delay ends at 95, 31.7 taps from the edge. An edge just below
the search tap gives the worst case of a scan from 64, where the delay ends
just over 31 taps (0.78 ns) from the edge, against 42 taps in a whole eye.

A scan from 32 or 96 can measure an eye that is cut short. With an edge at
36.5 a scan from 32 passes from 0 to 36 and would end at 18, only 18.5 taps
from the edge, although tap 64 lies well inside the next eye. The engine
therefore turns down a scan whose passing probes reach tap 0 or tap 127 and
whose width is less than 63 taps. The lane is not centred, EYE_STATUS goes
from state 1 back to 0 and keeps the centre and width of the last scan that
was kept, and the lane moves on to the next search tap at once. The limit
follows from the probe grid, where every probe lies on a multiple of 4 apart
from the last one at 127:

* A scan from 64 contains tap 64. An eye cut by tap 0 then passes from 0 to
  at least 64, a width of 64 or more, and one cut by tap 127 passes from 64
  or lower, a width of at least 63. A scan from 64 is never turned down.
* A cut eye from 32 or 96 that does not contain tap 64 passes at most from 0
  to 60, or at least from 68 to 127, a width of at most 60 or 59.

Any limit from 61 to 63 separates the two, and we use 63, the narrowest eye
that a scan from 64 can give. A cut eye is thus kept only when it contains
tap 64. An eye from 0 to ``H`` (``H`` at least 64) has its edge above ``H``
and its middle at ``H``/2, at least 32 taps away. An eye from ``L`` (at most
64) to 127 has its edge within 4 taps below ``L`` and its middle at
``L``/2 + 63, more than 63 - ``L``/2 taps, so at least 31 taps, away. Both cut
eyes are short only when an edge sits at tap 64, where the lane cannot align
or fails its first probe. From 32 it then passes at most from 0 to 60 and
from 96 at most from 68 to 127. So that such a lane is still centred, the
scan from 96 that follows a turned-down scan from 32 is kept whatever its
width. Its middle, at 97 or above, then lies 33 taps or more above an edge
at 64. The worst-case margin is therefore just over 31 taps (0.78 ns).

A scan that fails its first probe is abandoned, and the lane is not scanned
again at that tap until its alignment has dropped. A lane that does not align
at its search tap, or whose first probe failed, moves on to the next search
tap once it has been parked there for at least one search epoch of 2^11
``clk50`` cycles (41 µs). The search taps are 64, 32 and 96 in turn. The
second and third are needed when an edge sits so near tap 64 that the lane
cannot align there, for example with jitter, and they are also where a lane
waits when it has been dark for longer than an epoch, during the
configuration or while it was lost. Its signal then returns while it is
parked at 32 or 96, and its first scan can be turned down.

================================  ==========================================
Parameter                         Value
================================  ==========================================
tap step of the delay             one tap per 2 ``clk50`` cycles (40 ns)
probe                             2 frames skipped, 4 frames checked
probe step                        4 taps, 3 for the last step to 127
search taps                       64, then 32, then 96
search epoch                      2^11 ``clk50`` cycles (40.96 µs)
================================  ==========================================

A probe takes 0.75 to 1.04 µs. Its request reaches ``clk120`` within 3 cycles,
the sixth frame check follows within 6 frames (0.9 µs), and the answer passes
a two-flop synchronizer into ``clk50``. With its 4-tap step (9 ``clk50``
cycles) a probe takes at most 1.24 µs. A scan makes at most 33 probes (the
first, 16 down and 16 up) and moves at most 164 taps besides its probe steps,
for the return to above the search tap and the move to the middle. It
therefore ends within 33 x 1.24 µs + 164 x 40 ns = 47.5 µs. An eye of 83 taps
takes about 24 probes and 31 µs.

A turned-down scan adds a move of at most 127 taps, an alignment and one more
scan (5.1 + 20.4 + 48 µs), so a lane whose signal returns while it is parked
at 32 or 96 is centred within 150 µs of its return. The longest path is a
lane with an edge at tap 64 that returns at 96. It is turned down there,
waits up to two epochs at 64, is turned down at 32 and is kept at 96, which
takes 0.31 ms.

Timing of the engine
~~~~~~~~~~~~~~~~~~~~

The engine acts on a lane only when it visits it. When no scan runs, a visit
round takes 16 ``clk50`` cycles plus the moves it makes, and a move of a lane
takes at most 127 x 40 ns = 5.1 µs. While a scan runs, other lanes wait for
its end.

==============================================  ============================
Event                                           Card action and time
==============================================  ============================
``clk50`` reset                                 every delay at tap 0, every
                                                lane waiting and automatic,
                                                each moved to tap 64 in turn
                                                (42 µs for 16 lanes)
lane aligned at its search tap                  scan starts at the next
                                                visit, then state 1 for at
                                                most 48 µs, then state 2, or
                                                state 0 if the scan is
                                                turned down
lane loses alignment (its fourth invalid        state 0 within 0.1 µs, delay
frame in a row) while centred                   moved to tap 64 at the next
                                                visit
lane returns and aligns at tap 64, no other     centred within 75 µs of its
lane scanned meanwhile                          return (alignment 20.4 µs,
                                                move 5.1 µs, scan 48 µs)
lane centred, card synchronized                 locked at the next read of
                                                event 0, within one orbit
                                                (89.1 µs)
every lane of a side returns at once, each      all 16 centred within
aligns at tap 64                                0.85 ms
lane returns while parked at 32 or 96, no       centred within 150 µs of its
other lane scanned meanwhile                    return, 0.31 ms with an edge
                                                at tap 64 (see "Scan")
every lane of a side returns at once while      all 16 centred within
parked at 32 or 96, no edge at tap 64           1.75 ms, with two scans
                                                each at most
==============================================  ============================

A core reset or a LANE_RESET drops the lane's alignment, so the lane is
scanned again once it aligns. The host actions and their outcomes are in the
interface document, section "Input delays".

Lanes in use and the skew window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine moves a lane only while it waits or while it is held for its scan,
and a centred lane keeps its tap until it loses alignment. A lane waits after
a loss of alignment, so it is not in use then, or when the host asks for a
scan. One case is left: a lane that is lost while another lane is scanned can
realign and lock at its old tap before the engine reaches it, and is then
moved to its search tap in use, with invalid frames and the data error until
it is centred. In manual mode the host moves a lane in use, one tap per 40 ns.
A step inside the eye is taken to leave the data unchanged (assumed). A
step across an edge makes the lane's frames fail, so those events carry the
data error and the lane realigns by itself, without a scan.

A delay makes a lane later, by at most 127 taps (3.2 ns), which is less than
one cycle, so a lane's frames complete at most one cycle later than at tap 0.
In the PHY smoke testbench the latest lane that can be read completes its
frame 5 cycles after the pins at tap 0, one cycle inside ``P_rx``. The skew
buffers therefore keep every lane of the skew window, and an early lane only
moves towards the reference arrival. In the eye-scan testbench, lanes at the
reference arrival also completed 5 cycles after the pins at every centre and
at tap 127.

Cost
~~~~

The engine replaces the round-robin tap controller of each side. Synthesized
alone with ``synth_ecp5 -nowidelut`` (``make phy-cost``), ``rx_phy`` grows
from 646 to 923 LUT4, from 14 to 35 CCU2C, from 2 to 10 DPR16X4 and from 369
to 532 flip-flops, which is 319 LUT4 per side counted as in "Resources", or
638 for the card. About half of it selects one lane's DELAY_TAP, alignment
and state out of 16. The hold and check outputs of ``lane_rx`` cost nothing
we could measure (185 LUT4 before and 160 after, within the mapper's
scatter).

Tower decode
------------

Every depth channel of every tower has its own table of 64 entries of 10 bits,
loaded over the register bus, as the JEM's look-up tables are loaded over
VME (JEP/JEM status, "Energy sum merger algorithm"). The table of tower ``(r, c)`` and depth ``d`` is
number ``4 (6r + c) + d`` (0 to 287). A tower's energies are
``E_d = table(code_d)``, its total is ``T = E_0 + E_1 + E_2 + E_3`` (12 bits)
and its deep energy ``D`` is the sum of ``E_d`` for ``d >= DEEP_START``.

The ratio ``R`` is 0 when ``T = 0``. Otherwise, with ``e = max(0, len(T) - 7)``
where ``len`` is the bit length, ``t = T >> e`` and ``u = D >> e``,
``R = min(255, (u * RECIP[t]) >> 7)`` with ``RECIP[t] = floor(32768 / t)`` for
``t`` = 1 to 127. This is the 8-bit deep-to-total fraction, formed with a
small reciprocal table and one multiplier.

The timing class of a tower is ``TCLASS[timing bits]``, a 2-bit value from a
16-entry register table. A tower is delayed when its class is 2 or 3. A tower
passes the ratio cut when ``T > 0`` and ``R >= RATIO_CUT``.

Window features
---------------

For window ``w``, ``S_d`` is the sum of ``E_d`` over its nine towers (14
bits). The moments are ``M_k = sum over d of W[k][d] * S_d`` for ``k`` = 0 to
2, with signed 8-bit weights ``W``, giving signed 24-bit values. The feature
vector has a 4-bit index. Release 1.0 fills slots 0 to 7. Release 1.1 adds
slots 8 and 9 for the second score, and slots 10 to 15 read as 0.

====  ==========================================  ===========
Slot  Raw value ``x``                             Range
====  ==========================================  ===========
0     window energy ``S_0 + S_1 + S_2 + S_3``      0 to 36828
1     ``M_0``                                      signed
2     ``M_1``                                      signed
3     ``M_2``                                      signed
4     ratio ``R`` of the centre tower              0 to 255
5     towers passing the ratio cut                 0 to 9
6     delayed towers                               0 to 9
7     largest tower total ``T``                    0 to 4092
8     delayed energy, the sum of ``T`` over the    0 to 36828
      delayed towers
9     towers both delayed and passing the ratio    0 to 9
      cut
====  ==========================================  ===========

A jet from a long-lived particle that decays inside the calorimeter showers
deeper and later than a prompt jet. Slots 5 and 6 count the deep towers and
the late towers separately, so a window of prompt towers with a few late
noise hits scores like one in which the same towers are both late and deep.
Slot 9 counts only towers that are both, and slot 8 weighs the late towers
by their energy, so that late pile-up of low energy counts for little. The
model's figures for both are in the model document, "Late-showering jets".

Every feature is reduced to an 8-bit bin ``min(255, max(0, x >> SHIFT[f]))``,
with an arithmetic shift. A window is a candidate when its window energy is at
least ``CAND_CUT`` (16 bits, compared before binning).

Slot 8 with ``SHIFT[8]`` = 4, for example, bins a window with one delayed
tower of ``T`` = 200 and no other delayed tower to 12.

Tree-ensemble scorer
--------------------

The ensemble has up to 16 trees of depth 5. A node at level ``L`` (0 to 4)
has index ``j`` (0 to ``2^L - 1``). A node compares the bin ``x`` of its
feature with its 8-bit threshold ``h`` and takes ``b = 1`` when ``x > h``. The
child is node ``2j + b`` at level ``L+1``, and level 5 holds the 32 leaves.
Shallower trees are expanded to depth 5 by the loader, which copies a leaf's
value to every leaf below it.

A node record is 16 bits: the threshold in bits 7:0, the feature of child
``2j`` in bits 11:8 and the feature of child ``2j+1`` in bits 15:12. The root
has its own feature, threshold and child features in registers. Leaves are
signed 12-bit values. The first score of a window is the sum of the leaves
reached in trees 0 to ``TREE_COUNT - 1``, a signed 16-bit value. Sixteen leaves of
-2048 to 2047 sum to -32768 to 32752, so the score cannot overflow and is not
saturated.

Each tree keeps both banks in one block RAM (1024 x 18, both ports read), its
leaves in distributed RAM and its root in registers. Word ``64 b + n`` of the
block RAM holds word ``n`` of the tree in bank ``b`` as the host addresses it
through MEM_DATA, so node ``(L, j)`` of bank ``b`` is word ``64 b + 2^L + j``.
Words 0, 1 and 32 to 63 of each bank are copies of the root and the leaves
kept for read-back. Level 1 and 3 records are read on port A, level 2 and 4
records and every host access on port B.

A window enters in cycle 0, the cycle of its ``f_valid``, in which its root
feature is selected, and its root compare is made in cycle 1. Level ``L`` is
addressed in cycle ``2L - 1``, its record is registered in cycle ``2L`` and
its compare is made in cycle ``2L + 1`` together with the next read. The two
leaves below the level-4 node are read in cycle 8, the level-4 compare picks
one in cycle 9, the leaves are summed in cycles 10 and 11, the ranking key is
formed in cycle 12, and the scores and the key are presented in cycle 13
(``L_sc``). A host access takes port B in a cycle in which no
window is in cycle 3 or 7.

Six scorers each take the windows of one summer. They share the entry
pattern below. Its cycles are counted so that window row ``i`` completes at
the nibble number listed under the lane bit map, and every unit between the
skew buffers and the scorers has a fixed latency, so the pattern holds for
every event. No two entries of one scorer are 4 cycles apart, modulo 18, so
port A and port B each see at most one level read per cycle, and port B is
free for the host in at least four cycles of every event.

======  ===========================================  ========================
Scorer  Windows, in entry order                      Entry cycles
======  ===========================================  ========================
0 to 2  ``4+s``, ``8+s``, ``12+s``, ``24+s``,         6, 7, 8, 13, 14, 15, 16
        ``28+s``, ``32+s``, ``36+s``
3       11, 15, 27, 31, 35, 39                       7, 8, 13, 14, 15, 16
4       0, 1, 7, 16, 17, 20, 21                      6, 7, 8, 13, 14, 15, 16
5       2, 3, 18, 19, 22, 23                         7, 8, 13, 14, 15, 16
======  ===========================================  ========================

Here ``s`` is the scorer number. Every window enters no earlier than its
window row completes, the last row waits one cycle, and 40 windows fill 40 of
the 42 entries. The window features are formed in the summer that feeds each
scorer, one window per cycle, so each summer computes its windows in the same
order.

Second score and ranking key
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second score finds late-showering jets. It takes its trees from the 16
of the ensemble, because a second ensemble would need 96 more block RAM than
the device has. Three registers of each bank control it.

================  =========  =========================================
Register          Values     Meaning
================  =========  =========================================
``SCORE2_TREES``  0, 2, 4    the last ``n`` trees (16 - ``n`` to 15)
                             form the second score
``RANK_KEY``      0, 1, 2    the key that overlap removal and ranking
                             compare: 0 the first score, 1 the second
                             score, 2 the larger of the two
``SCORE2_SHIFT``  0 to 15    shift of the second score's output field
================  =========  =========================================

Their addresses, access and reset values are under "Memories behind
MEM_DATA" and "Banks".

With ``n = SCORE2_TREES``, the first score is the sum of the leaves of trees
0 to ``TREE_COUNT - 1``, and ``TREE_COUNT`` must not exceed ``16 - n``. The
second score ``Z`` is the sum of the leaves of trees ``16 - n`` to 15,
whatever ``TREE_COUNT`` is, and 0 when ``n`` is 0. It is the sum of trees 14
and 15 (signed 13 bits) or of trees 12 to 15 (signed 14 bits) that the leaf
adder forms anyway, so no leaf is split and no second adder is needed. The
host scales the leaves of both scores alike, so the two scores can be
compared without an offset.

Trees 12 to 15 are the wide trees. Their node features select from slots 0
to 9, while trees 0 to 11 select from slots 0 to 7 and read slots 8 to 15 as
0. In a bank whose ``SCORE2_TREES`` is 0, slots 8 and 9 read as 0 in the wide
trees too, so a release 1.0 ensemble scores exactly as in release 1.0
whatever feature indices its trees hold. For example, a release 1.0 tree 12
that roots on feature 8 with threshold 0 sends every window to child 0 in
both releases.

The ranking key ``K`` is the first score (``RANK_KEY`` 0), ``Z`` sign-extended
to 16 bits (1), or the larger of the first score and ``Z`` (2). The candidate
carries ``Z`` as an 8-bit field, ``min(127, max(-128, Z >> SCORE2_SHIFT))``
with an arithmetic shift, in two's complement. With ``n = 0`` the field is 0.

The three registers of a bank, like its tree count, are taken into the window
pipeline with the window's bank in cycle 8, when its leaves are read. Shadow
writes reopen after that read of the old bank's last window, so a write to
the shadow bank in the first cycle that reopens cannot reach a window of the
old bank. The wide trees' gate of slots 8 and 9 reads the bank's
``SCORE2_TREES`` directly in cycles 0 to 7, when the bank of every window in
flight is closed to writes for the same reason.

A release 1.0 configuration, written in release 1.1 by a loader that knows
only release 1.0, gives exactly release 1.0's output frames and readout
records, with bits 37:30 of every candidate 0. The tree count write leaves
``SCORE2_TREES`` at 0, so every tree counts in the first score, slots 8 and 9
read as 0 and the key is the first score.

Banks
~~~~~

The ensemble has two banks. Bank 0 is active after a ``clk50`` reset, and a
core reset keeps the active bank. The host writes the shadow bank, then arms a
swap. The bank-swap command on the timing line makes the shadow bank active
for the first event whose first window enters after the command. While the
card is synchronized, that is the first event whose reference arrival comes no
earlier than 1 cycle before the cycle that samples the command's parity bit.
The first window of an event enters 4 cycles after its reference arrival, and
it takes a command whose parity bit was sampled 3 or more cycles earlier.
Every window carries its bank through root, node memory and leaves. Shadow
writes get a bus error while a swap is armed, and after the swap until the
last window of the previous bank has read its leaf in every scorer. The tree
count, ``SCORE2_TREES``, ``RANK_KEY`` and ``SCORE2_SHIFT`` belong to the bank.
Like the rest of the bank they are 0 after configuration and keep their values
through every reset, a core reset included, so the second score's trees stay
out of the first score after a recovery without the host. A write of the tree
count also sets the bank's ``SCORE2_TREES``, ``RANK_KEY`` and ``SCORE2_SHIFT``
to 0, their release 1.0 values, so a loader that knows only release 1.0 always
gets a release 1.0 bank. A loader for release 1.1 writes the three after the
tree count.

Each scorer holds its own copy of both banks. A write through MEM_DATA goes to
all six copies and completes when every copy has taken it, while a read comes
from the copy that MEM_COPY names. The host checks a bank by reading it back
from each copy in turn. This keeps the read path of every copy, which costs
347 flip-flops and 110 LUT4 per scorer (one scorer synthesized alone with and
without its read data), 1,735 flip-flops and 550 LUT4 for scorers 1 to 5.

Overlap removal and ranking
---------------------------

Two windows overlap when their centres differ by at most 2 in eta and at most
2 in phi, which gives 288 pairs. A candidate survives when, against every
overlapping candidate, its key ``K`` is higher, or equal with a lower window
index. The core grid splits into 8 blocks, rows 0-2, 3-5, 6-8 and 9 by
columns 0-2 and 3. Any two windows of one block overlap, so at most one
survivor is found per block. The block winners are ranked by key, ties by
window index, and sent in rank order, empty slots last. Each window's key
comes from its own bank, and with ``RANK_KEY`` 0 the key is the first score,
as in release 1.0. Overlap removal carries the first score and the second
score's 8-bit field of every window beside its key, so that the candidate
fields below do not depend on the key.

Output lane frame
-----------------

The output lanes use the input frame format, whitening and CRC. Their 315
payload bits carry an 11-bit header and 8 candidates of 38 bits. Payload
stream bit ``x`` goes to output lane ``x div 63``, payload bit ``x mod 63``.

==========  ==============================================
Stream      Field
==========  ==============================================
7:0         crossing number ``b`` of the event, bits 7:0
8           data error
9           timing error (not synchronized to BC0)
10          active bank of the event
11 + 38q    candidate ``q`` (0 to 7), 38 bits
==========  ==============================================

==========  ==============================================
Bits        Candidate field
==========  ==============================================
5:0         window index, 63 for an empty slot
21:6        first score, signed
29:22       window energy bin (feature 0)
37:30       second score field, signed, 0 when the window's
            bank has ``SCORE2_TREES`` 0 and in release 1.0
==========  ==============================================

An empty slot has every other field 0. The first output word of event ``n``
(nibble 0 of its frames) is at the pins exactly 36 cycles after its reference
arrival.

Accepts and readout
-------------------

The L1 accept line is sampled once per crossing. An accept in crossing ``c``
is for crossing ``c - L1_LATENCY`` (modulo 3564), and it is taken when that
crossing is one of the card's. The accept buffer keeps 32 events (192
crossings) of plain payload and results, so ``L1_LATENCY`` must lie between
``ceil((RX_DELAY + 48) / 3)`` and ``180 - ceil(RX_DELAY / 3)`` crossings.

A taken accept queues a record descriptor. Records are read out in accept
order. A full record takes 39 frames:

=======  =========================================================
Frame    Payload
=======  =========================================================
0        header (marker set)
1-32     plain payload of lanes 0 to 31 of the event
33-37    payload of output lanes 0 to 4 of the event
38       trailer
=======  =========================================================

==========  ==========================================
Header      Field
==========  ==========================================
11:0        crossing ``b``
35:12       accept number, the accepts taken since EC0
            before this one (0 for the first after EC0)
41:36       record length in frames (39, or 2)
42          truncated
43          data error
44          timing error
45          active bank of the event
50:46       records waiting at the accept, 0 to 31
55:51       geographic address
62:56       0
==========  ==========================================

The trailer carries the crossing in bits 11:0 and, in bits 27:12,
TRUNC_COUNT just after the record's own accept, so a truncated record counts
itself. The readout lane sends frames of 0 payload with no marker when it has
no record. The derandomizer holds 16 full records. An accept that finds them
all in use gets a truncated record of 2 frames (header and trailer) and is
counted.

With the core ready, ``busy`` is high exactly while the records-waiting
count (DERAND_STATUS bits 4:0) is 10 or more, because the accept rule
(150 kHz of accepts for this card's events, leaky bucket of depth 8) allows a
backlog of 9. A record enters the count 9 cycles after its accept is
sampled.

Readout timing
~~~~~~~~~~~~~~

The readout lane sends one frame per event, and the readout frame of event
``n`` is at the pins together with the output frames of event ``n``. An
accept is sampled in cycle ``TTC_PHASE`` of its crossing. The header of its
record goes in the readout frame of the first event whose reference arrival
is at least 8 cycles after that sample. When the previous record is still
being sent, the header follows its trailer in the next frame instead. The
other frames of a record follow one per event, with no idle frame between
them.

For example, with ``RX_DELAY`` = 80, ``L1_LATENCY`` = 48 and ``TTC_PHASE`` =
1, the accept for event ``n`` is sampled 3 x 48 + 1 = 145 cycles after the
start of crossing ``b(n)``, which is 65 cycles after the reference arrival of
event ``n``. The arrival of event ``n+4`` comes 72 - 65 = 7 cycles after the
sample, which is too early, so the header is sent in the readout frame of
event ``n+5``, and the trailer of a full record in that of event ``n+43``.

A record is held from its accept until 10 cycles after the reference arrival
of the event whose readout frame carries its trailer. An accept sampled up to
9 cycles after that arrival still finds the record held, and one sampled 10
or more cycles after it does not. The records-waiting
field of a header is the number of earlier records held when its accept is
sampled, and the 16 full records of the derandomizer are counted the same
way. In the example, the arrival of event ``n+43`` is 854 cycles after the
start of crossing ``b(n)``. A record whose trailer goes in that frame is
still held for an accept sampled in crossing ``b(n) + 287`` (8 cycles after
that arrival), and no longer for one sampled in crossing ``b(n) + 288`` (11
cycles after it).

Timing line
-----------

Two 3.3 V inputs are sampled in ``clk120`` once per crossing, on the cycle
selected by ``TTC_PHASE`` (0 to 2) of the three-cycle crossing phase. The
crossing phase is measured at start-up by sampling the PLL's 40 MHz output in
``clk120``, so cycle 0 always follows the bunch clock's rising edge.

``ttc_l1a`` is high for one crossing per accept. ``ttc_cmd`` carries
broadcast commands, one bit per crossing: a start bit of 1, a 4-bit code
(most significant first), a 12-bit argument (most significant first) and an
odd parity bit over code and argument, 18 crossings in all, followed by at
least one 0. A command is decoded 17 crossings after its start bit and
refers to the crossing of its start bit. The card is synchronized from the
first event 0 after the decode of its first BC0 (see "Lanes and output"
under "Resets and recovery"), and every event read before then is sent with
the timing error set.

====  ==================  ==================================================
Code  Command             Action
====  ==================  ==================================================
1     BC0                 crossing of the start bit is crossing 0
2     EC0                 accept number to 0
3     SPY_START           capture from the first event at or after crossing
                          ``arg``
4     PLAYBACK_START      play back from the first event at or after
                          crossing ``arg``
5     BANK_SWAP           make the armed shadow bank active
6     RESYNC              take the next BC0 whatever the count. The card
                          stays synchronized until that BC0
====  ==================  ==================================================

A BC0 that arrives at any count other than 0 is flagged and ignored. When
three BC0s in a row arrive one orbit apart at the same unexpected count, the
card adopts that position as after a resync. A command with bad parity is
counted (CMD_ERRORS) and ignored, whatever its code. Codes 0 and 7 to 15 are
otherwise ignored and not counted.

Register bus
------------

The bus is asynchronous, with 16-bit multiplexed address and data. The host
places the address on ``bus_ad`` and raises ``bus_ale``, holding the address
while ``bus_ale`` is high (at least 80 ns). It then sets ``bus_rnw``, drives
the data for a write, and pulls ``bus_stb_n`` low. The card answers with
``bus_ack_n`` low, with ``bus_err_n`` low as well for an error, and with read
data on ``bus_ad``. The host raises ``bus_stb_n`` and the card releases
``bus_ack_n``, ``bus_err_n`` and ``bus_ad``. Every input is synchronized into
``clk50``. Addresses below 0x0100 are served in ``clk50`` and always answer.
The DELAY_TAP, EYE_STATUS and EYE_CTRL registers are also served in
``clk50``, next to the delay controllers, but answer with a bus error while
the core is not ready. The
others reach the core by a four-phase handshake, and end with a bus error
while the core is in reset, when the core is not ready, or after 256 ``clk50``
cycles without an answer.

Registers
~~~~~~~~~

====== ============== ==== ==================================================
Addr   Name           Acc  Content
====== ============== ==== ==================================================
0x0000 ID             R    0xD17A
0x0001 VERSION        R    0x0101 for release 1.1, 0x0100 for release 1.0,
                           0x8100 in the fallback image (bit 15 set)
0x0002 GLOBAL_CTRL    RW   bit 0 core soft reset, held while 1
0x0003 GLOBAL_STATUS  R    bit 0 core ready, 1 left PLL lock, 2 right PLL
                           lock, 3 bunch clock present, 4 bunch clock lost
                           (sticky, write 1 to clear), set by a count window
                           of 4096 ``clk50`` cycles with too few edges or by
                           a PLL lock loss while running
0x0004 GEO_ADDR       R    bits 4:0 geographic address
0x0005 CLOCK_COUNT    R    bunch clock edges in 4096 ``clk50`` cycles
0x0006 RELOAD         RW   bit 0 reload armed, 1 reload pulse active, 0 after
                           a ``clk50`` reset. Writes arm and start a reload
                           (see "Reload")
0x0010 FLASH_CTRL     RW   bits 2:0 flash operation, started by the write,
                           read back as the last one started
0x0011 FLASH_STATUS   R    bit 0 busy, 1 write enable not latched, 2 time-out,
                           bits 15:8 last status byte read from the flash
0x0012 FLASH_ADDR_LO  RW   flash byte address, bits 15:0
0x0013 FLASH_ADDR_HI  RW   bits 7:0, flash byte address bits 23:16
0x0014 FLASH_COUNT    RW   bits 7:0, bytes to program or read, minus 1
0x0015 FLASH_BUF_ADDR RW   bits 6:0, page buffer word, increments after each
                           FLASH_BUF_DATA access without a bus error
0x0016 FLASH_BUF_DATA RW   page buffer word ``w``, byte ``2w`` in bits 7:0 and
                           byte ``2w+1`` in bits 15:8
0x0100 CORE_CTRL      RW   bit 0 run, 1 accept enable, both 0 after a ``clk50``
                           reset and kept through a core reset
0x0101 CORE_STATUS    R    bit 0 synchronized (event frame valid), 1 BC0
                           mismatch (sticky), 2 swap armed, 3 active bank,
                           4 shadow writes blocked, 5 busy
0x0102 SLOT           R    slot, 0 to 5
0x0103 TTC_PHASE      RW   bits 1:0, 0 to 2
0x0104 RX_DELAY       RW   reference arrival after crossing start, cycles.
                           A write that moves the event frame drops
                           synchronization until the next event 0 (see
                           "Changing RX_DELAY")
0x0105 L1_LATENCY     RW   bits 11:0, crossings
0x0106 LANE_MASK_LO   RW   lanes 15:0 ignored for the data error, with their
                           payload taken as 0 (see "Lock, loss and lane
                           errors")
0x0107 LANE_MASK_HI   RW   lanes 31:16
0x0108 LANE_LOCK_LO   R    lanes locked, 15:0
0x0109 LANE_LOCK_HI   R    lanes locked, 31:16
0x010A LANE_RESET_LO  W    realign lanes 15:0
0x010B LANE_RESET_HI  W    realign lanes 31:16
0x0110 DEEP_START     RW   bits 1:0, 1 to 3
0x0111 RATIO_CUT      RW   bits 7:0
0x0112 TCLASS_LO      RW   classes of timing codes 7 to 0, 2 bits each
0x0113 TCLASS_HI      RW   classes of timing codes 15 to 8
0x0114 CAND_CUT       RW   window energy cut
0x0118 WEIGHT k,d     RW   0x0118 + 4k + d, signed 8 bits
0x0124 SHIFT f        RW   0x0124 + f, bits 3:0, f = 0 to 11
0x0130 BANK_CTRL      W    bit 0 arm swap
0x0140 MEM_SELECT     RW   bits 1:0, 0 decode tables, 1 shadow bank, 2
                           active bank (read only), 3 spy and playback
0x0141 MEM_ADDR       RW   word index, increments after each MEM_DATA access
                           that completes without a bus error
0x0142 MEM_ADDR_HI    RW   bits 31:16 of the word index
0x0143 MEM_DATA       RW   memory word
0x0144 MEM_COPY       RW   bits 2:0, scorer copy 0 to 5 that serves ensemble
                           reads (values 6 and 7 end a read in a bus error)
0x0150 SPY_CTRL       RW   bits 6:0 frames minus 1, bit 8 playback mode.
                           PLAYBACK_START is ignored while bit 8 is clear
0x0151 SPY_STATUS     R    bit 0 capture running, 1 playback running,
                           2 done (sticky)
0x0160 DERAND_STATUS  R    bits 4:0 records waiting, bit 8 busy
0x0161 TRUNC_COUNT    R    truncated records
0x0162 ACCEPT_COUNT   R    accepts taken, bits 15:0
0x0170 BC0_ERRORS     R    BC0 mismatches, the adopted third BC0 included
0x0171 CMD_ERRORS     R    commands with bad parity
0x0172 LANE_ERRORS    R    events with a data error
0x0180 DELAY_TAP l    RW   0x0180 + lane, bits 6:0, input delay taps of lane
                           ``l`` (DELAYF) in manual mode, 0 after a ``clk50``
                           reset. A write puts lane ``l`` in manual mode
0x01A0 EYE_STATUS l   RW   0x01A0 + lane. Read: bits 6:0 centre tap and
                           13:7 eye width of the last scan, 15:14 state
                           (0 waiting, 1 scanning, 2 centred, 3 manual), 0
                           after a ``clk50`` reset. Write: bit 0 set returns
                           lane ``l`` to automatic mode and scans it again
0x01C0 EYE_CTRL       RW   bit 0 automatic mode, 1 after a ``clk50`` reset.
                           While 0 every lane is manual
====== ============== ==== ==================================================

Bits above a register's listed field are ignored on write and read as 0.
WEIGHT is the exception on read, because it reads back sign-extended, and
RELOAD on write, because it acts on the whole value written. Writes to decode
tables, weights, shifts, cuts and classes get a bus error while ``run`` is
set.

Memories behind MEM_DATA
~~~~~~~~~~~~~~~~~~~~~~~~

Decode tables (select 0) have word ``64 t + code`` for table ``t``, with the
entry in bits 9:0. An ensemble bank (select 1 or 2) has 64 words per tree at
``64 tree + word``: word 0 is the root threshold in bits 7:0 and root feature
in bits 11:8, word 1 the root's child features (``2j`` in bits 3:0, ``2j+1``
in bits 7:4), words 2 to 31 the node records of levels 1 to 4 (word
``2 + 2^L - 2 + j``), and words 32 to 63 the leaves in bits 11:0. Words 1024
to 1027 are the bank's registers below. In words 0, 1 and 32 to 63, bits
above these fields are ignored and read as 0. Words 1028 to 2047 end in a bus
error. Words 18,432 and above of select 0, and 16,384 and above of select 3,
end in a bus error as well.

====  ================  ======================================================
Word  Register          Write refused with a bus error when
====  ================  ======================================================
1024  ``TREE_COUNT``    the value is not 1 to 16. A write that is taken also
                        sets words 1025 to 1027 to 0.
1025  ``SCORE2_TREES``  the value is not 0, 2 or 4, the bank's tree count
                        exceeds 16 minus the value, or the value is 0 while
                        ``RANK_KEY`` is not 0
1026  ``RANK_KEY``      the value is not 0, 1 or 2, or it is not 0 while
                        ``SCORE2_TREES`` is 0
1027  ``SCORE2_SHIFT``  the value exceeds 15
====  ================  ======================================================

Every bit above the values reads as 0. A refused write leaves the bank
unchanged, and like every ensemble write it goes to the shadow bank only
(``MEM_SELECT`` 1). For example, a loader for release 1.1 writes
``TREE_COUNT`` 12, ``SCORE2_TREES`` 4, ``RANK_KEY`` 2 and ``SCORE2_SHIFT`` 5
in that order, and a write of ``SCORE2_TREES`` 4 after ``TREE_COUNT`` 14
ends in a bus error.

The spy and playback memory (select 3) holds 64 frames for every lane in 8
groups of four lanes. Group ``g`` has words ``2048 g + 2 a + h`` with ``a = 16
frame + nibble`` over payload nibbles 0 to 15. Half ``h = 0`` holds the four
lanes' plain nibbles (lane ``4g+q`` in bits ``4q+3:4q``), and ``h = 1`` holds
in bit 0 the frame-valid status of lane ``4g + nibble`` for nibbles 0 to 3.

Configuration flash
-------------------

The card configures from a 128 Mbit SPI flash with 24-bit addresses, 64 KiB
sectors and 256-byte pages, on the master SPI pins of bank 8. After
configuration these pins are user I/O and the configuration clock pin is
driven through USRMCLK, so both images can read and rewrite the flash over
the register bus. The flash holds two images and two jumps.

======================  ======================================  ===========
Addresses               Content                                 Card writes
======================  ======================================  ===========
0x000000 to 0x00FFFF    boot jump to 0x400000, first 58 bytes   no
0x010000 to 0x3FFFFF    fallback image from 0x010000            no
0x400000 to 0x7FFFFF    primary image from 0x400000             yes
0x800000 to 0xFEFFFF    unused                                  yes
0xFF0000 to 0xFFFFFF    golden jump to 0x010000, at 0xFFFF00    no
======================  ======================================  ===========

An uncompressed bitstream of the LFE5U-85F takes about 2.25 MB, so each
image region of 4 MiB holds one with room to spare. We pack both images
compressed, which measured 1,737,786 bytes for the primary image and
489,449 bytes for the fallback image.

Both jumps are jump bitstreams as Project Trellis writes them: a preamble,
a control register write and a jump command with the read opcode 0x03 and a
24-bit address. ``make flash-image`` builds the whole flash image with
``tools/flash_image.py``, which places each packed bitstream at its address,
fills the rest with 0xFF, reads the protected sectors from the RTL and fails
when a piece leaves its region or the regions differ from what the RTL
protects. It also compares the golden jump with the one that ``ecpmulti
--golden`` writes.

Boot and fallback
~~~~~~~~~~~~~~~~~

At power-up, and at every later configuration, the device reads the flash
from address 0. The boot jump sends it to the primary image. When the
primary does not load, the device takes its dual-boot path: it reads the
golden jump in the last page of the flash and loads the fallback image. The
vendor describes this golden load for a first pattern that is corrupted, for
example by a power or communication failure during an update (Lattice, "Dual
Boot and Multiple Boot Feature", Introduction). An update can leave the
primary blank, corrupt or partly written, and we take all three to fail the
load: a blank region has no preamble, a corrupt image fails its CRC, and a
partly written one is blank at its start, because the update procedure below
writes the first page last.

The fallback image is not placed at address 0 itself, because the device
starts there at every configuration, a reload included, and would then never
reach the primary.

The fallback image keeps the register bus with the flash registers, the
timing line, the clock monitor and the 32 receivers with their spy memory.
It reads VERSION with bit 15 set. What it sends on the output lanes and the
other outputs is stated in the interface document, section "Fallback image".

The host reloads the card through the RELOAD register, both in the primary
and in the fallback image. The card then pulls its ``reload_n`` pin low, the
board wires that pin to PROGRAMN, and the device configures again from
address 0 as at power-up. Cycling the power and the JTAG REFRESH instruction
still work as well.

Reload
~~~~~~

A reload takes two writes to RELOAD, an arm and a start, so that a single
stray write cannot restart the card:

==========================  ==================================================
Write to RELOAD             Outcome
==========================  ==================================================
0xA5C3                      Armed for 4096 ``clk50`` cycles (81.92 µs), after
                            which the arm lapses by itself. A second arm
                            starts the 4096 cycles again.
0x3C5A while armed          ``reload_n`` is pulled low for 64 ``clk50`` cycles
                            (1.28 µs) and then released, and the arm is
                            cleared.
0x3C5A while not armed      Bus error. The pin stays released.
any other value             The arm is cleared and no pulse is sent. No bus
                            error.
==========================  ==================================================

A start is also refused while a flash operation runs, and the interface
document gives that outcome and the others where a reload meets another
request ("When requests meet"), with the pin's timing ("Reload"). In
simulation the pin is seen released after the 64 cycles. On hardware the
device begins to configure during the pulse, which clears the card's logic
before the 64 cycles end.

Note that the arm is short next to a flash operation. A 256-byte READ alone
takes 82 µs (2,048 bits at 25 MHz), about as long as the whole arm, so the
host arms only once the flash is idle.

Flash operations
~~~~~~~~~~~~~~~~

The host loads FLASH_ADDR, FLASH_COUNT and the page buffer, writes the
operation code to FLASH_CTRL and polls FLASH_STATUS until bit 0 clears. Each
operation is turned into complete flash commands by the card:

====  ============  ======================================================
Code  Operation     Flash commands (hexadecimal)
====  ============  ======================================================
1     READ_ID       9F, three bytes into buffer bytes 0 to 2
2     READ_STATUS   05, one byte into FLASH_STATUS bits 15:8
3     WRITE_ENABLE  06
4     ERASE         05 until the flash is idle, 06, 05 to check the write
                    enable, D8 with the address, 05 until idle
5     PROGRAM       as ERASE, with 02, the address and FLASH_COUNT + 1
                    buffer bytes from byte 0 in place of D8
6     READ          03 with the address, FLASH_COUNT + 1 bytes into the
                    buffer from byte 0
====  ============  ======================================================

The flash wraps a program inside its page, so the card refuses a program that
would cross a page boundary, with a bus error, and nothing is sent. When the
write enable is not latched (a protected or absent flash), ERASE and PROGRAM
stop before their command and set FLASH_STATUS bit 1. When the flash stays
busy for 2^28 ``clk50`` cycles (5.4 s), the operation stops and sets bit 2.
Both flags clear when the next operation starts.

We chose whole operations and a page buffer over byte commands with a
chip-select bit. A driver then writes a page with one address phase and 128
data phases, starts one operation and polls one bit, and it never follows
the flash's own status protocol. The card builds every command, so the
protection below is a compare on FLASH_ADDR, and no byte that the host
writes can become a flash command.

Protection
~~~~~~~~~~

An ERASE or PROGRAM whose address lies in sectors 0x00 to 0x3F or in sector
0xFF ends in a bus error, and nothing is sent to the flash. These sectors
hold the boot jump, the fallback image and the golden jump. Reads are
allowed everywhere. A FLASH_CTRL write also ends in a bus error while an
operation runs, and for codes 0 and 7.

Updating the primary image
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Read VERSION to see which image runs, and READ_ID to see that the flash
   answers.
2. Erase every sector from 0x40 up to the end of the new image.
3. Program the image page by page from its second page, and its first page
   last. Until then the primary has no preamble and loads as blank, so a
   power failure during the update leaves the fallback to load.
4. Read every page back and compare.
5. Reload the card: with FLASH_STATUS bit 0 clear, write 0xA5C3 and then
   0x3C5A to RELOAD. After the reload, VERSION tells whether the new primary
   image or the fallback image runs.

``tools/flash_update.py`` writes steps 1 to 5 for a packed bitstream as a
sequence of register-bus accesses, one a line, which the host plays in
order (``make flash-update IMAGE=file.bit``). The interface document gives
the format and the accesses ("Bring-up and field update"). The whole file,
with the header that ``ecppack`` puts before the preamble, goes to the
flash from 0x400000, and the last page is filled with 0xFF. The script
refuses the input and writes nothing when the file is empty, when it is
larger than the primary region (4,194,304 bytes), when it holds no preamble
or holds it outside its first page, and when its IDCODE is not that of the
LFE5U-85F. The preamble rule matters because the device finds an image by
its preamble, so only an image whose preamble lies in the first page reads
as blank until that page is written.

The host stops at the first access that fails. Every page but the first is
written before the first one, so an update stopped at any point before that
program leaves the primary blank at its start. An update stopped during the
read-back leaves a whole image whose CRC fails if a page is wrong. Either
way the device loads the fallback at its next configuration, and the host
plays the same sequence again from its start.

For example, the release's primary image of 1,756,778 bytes gives 27
erases, 6,863 programs and as many reads, about 1.87 million lines. The SPI
transfers take 85 µs for each program or read, 1.2 s in all, and the
flash's own erase and program times and the bus accesses come on top.

What is shown and what is not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash master's unit testbench (``tb_flash_spi``) runs it behind the
register bus against a behavioural flash model with the pin delays of the
interface document's flash timing budget. It checks the ID read, status
polling, erase, program, read back, the bus errors on protected addresses,
refused accesses while busy, a failed write enable, the time-out and a
``clk50`` reset during an erase and inside a byte. The card testbench's
flash case and the fallback image's testbench put the same model, with the
same delays, on the flash pins of the whole image and run one sequence: ID
and status, erase, program and read-back of an unprotected sector, a
refused erase and a refused program of protected sectors, and other accesses
while an erase runs. In the card case the traffic goes on meanwhile and every
output frame is compared with the model.

The card's update case and the fallback image's testbench also play the
sequence that ``tools/flash_update.py`` writes for a made-up bitstream of
four pages, first stopped before its third program and then whole, and
check the flash model against the bitstream byte for byte and the reload
pulse at ``reload_n``. They also check that a RELOAD start is refused while
an erase or a read runs, and that programs across a sector boundary are
refused and leave the flash unchanged. The verification document lists
these checks ("Flash update and reload").

The layout check runs on the packed images. USRMCLK driving the clock pin
after configuration, the device following the boot jump, its fallback on a
blank, corrupt or partly written primary, a reload through ``reload_n`` and
PROGRAMN, and the real flash's timing need hardware and have not been tried.

Clocks
------

==============  ============================================  ===
Clock           Source                                        MHz
==============  ============================================  ===
``clk40``       bunch clock pair, left PLL input              40
``clk120``      left PLL, primary clock                       120
``clk240``      left PLL, primary clock (output serializers)  240
``eclk_left``   left PLL through ECLKSYNCB                    240
``sclk_left``   CLKDIVF of ``eclk_left``                      120
``eclk_right``  right PLL through ECLKSYNCB                   240
``sclk_right``  CLKDIVF of ``eclk_right``                     120
``clk50``       local oscillator                              50
==============  ============================================  ===

The left PLL (VCO 480 MHz) takes its feedback from its 40 MHz output, so that
output is in phase with the bunch clock, and ``clk120`` and ``clk240`` come
from the same VCO. The right PLL takes its reference from the left PLL's 40
MHz output over the primary network. The output lanes are serialized by
ODDRX1F in ``clk240``, whose phase to ``clk120`` is fixed by the PLL, so the
output bit timing does not depend on a divider's start edge.

Tolerance and jitter
~~~~~~~~~~~~~~~~~~~~

The card accepts its two clock inputs within the figures below. They are the
card's own, because neither reference document gives one. The JEM takes its
bunch clock from the TTC system through an on-board receiver (JEP/JEM status,
"JEM functionality") and a PLL (JEM1 Specifications, "Other changes"), and
names jitter tolerance only as a property of its deserialisers (JEP/JEM
status, "JEM prototype implementation details").

=============  =======  ===============================  ====================
Input          Nominal  Frequency                        Jitter, peak to peak
=============  =======  ===============================  ====================
``clk40_p``    40 MHz   -100 to +2,100 ppm               0.5 ns
                        (39.996 to 40.084 MHz)
``clk50``      50 MHz   -100 to +100 ppm                 1 ns
                        (49.995 to 50.005 MHz)
=============  =======  ===============================  ====================

Jitter here is the spread of the rising edges around an ideal clock of the
same mean frequency. The band of the bunch clock takes in the LHC bunch
clock of 40.079 MHz, which lies 1,975 ppm above the 40 MHz that this
document counts in, with 100 ppm to spare, and it keeps the -100 ppm that
the lanes case already runs. Every figure given in cycles holds across
both bands. Times in microseconds are given at 40 and 50 MHz, and they are
up to 0.21% shorter at the top of the band and 0.01% longer at the bottom.

The bands are limited as follows.

* At +2,100 ppm, ``clk120`` and the divided edge clocks run at 120.25 MHz
  and ``clk240`` at 240.50 MHz. The constraints ask for the bunch clock at
  40.084 MHz, the top of the band, so every place and route run is timed
  there. The release 1.1 image closes ``clk120`` at 121.7 MHz on its
  committed seed 4 (its release run, commit 07fcd34), and the other clocks
  with more room.
* The lanes and the timing line come from cards that run from the same
  bunch clock, so their bit rate follows it and the receivers need no
  frequency margin of their own. At the top of the band a lane bit lasts
  2.079 ns, or 83.2 taps at the assumed 25 ps per tap.
* The clock monitor expects 4,096 x 40 / 50 = 3,276.8 bunch-clock edges per
  window and takes 3,072 to 3,481 as present, which alone would allow the
  two clocks to differ by -6.25% to +6.23%. Within both bands the count
  stays between 3,276.8 x 0.9999 / 1.0001 = 3,276.1 and 3,276.8 x 1.0021 /
  0.9999 = 3,284.0, so a running clock is never flagged as lost.
* In ``clk50``, the 60 ns of synchronizer and capture in the bus timing
  budget become 60.006 ns at -100 ppm, against 80 ns of ``bus_ale``, and
  the flash clock rises to 25.0025 MHz at +100 ppm (interface, "Timing
  budget" and "Configuration flash"). Time-outs and the eye-scan and
  recovery times move by 0.01%.

Each level of the monitor's toggle lasts one bunch-clock period, 24.95 ns at
the top of the band. A jitter of 0.5 ns shortens one period by at most 1 ns,
to 23.95 ns, which is still longer than a ``clk50`` cycle, so every level is
sampled and every edge counted. The left PLL passes the slow part of the
jitter on to the edge clocks. The front-end cards see the same slow part
(assumed), and the rest moves our sampling point against the data by at
most 0.25 ns either way, well inside the 0.8 ns that the eye scan leaves in
the worst case between the delay it picks and an eye edge ("Scan"). The
timing line is sampled in the middle of its 25 ns bit, where 0.25 ns does
not matter. We assume that the PLLs take 0.5 ns of input jitter without
losing lock, which is not checked. On ``clk50``, 1 ns of jitter comes off
the 12 ns margin of the flash read and the 20 ns margin of ``bus_ale``.

The lanes case runs with the oscillator at -100 ppm and the bunch clock
drifting from -100 to +100 ppm, and the clocks case with the oscillator at
+100 ppm and the bunch clock at +2,100 ppm. Both read CLOCK_COUNT and match
the model on every checked frame. Jitter is not simulated, because the PLL
model rebuilds its outputs from every input edge and would hand all of it to
the lanes.

Resets and recovery
-------------------

The ``clk50`` domain is reset by the power-on counter (256 ``clk50`` cycles
after configuration) and by the card reset pin ``rst_n``. That reset clears
every register and restarts the sequencer in ``clock_monitor``, which holds
the PLLs and the core in reset until the bunch clock is present and both
PLLs are locked. The core reset holds only the ``clk120`` units. It is
asserted by every ``clk50`` reset, while GLOBAL_CTRL bit 0 is set, and when
the bunch clock is lost or a PLL loses lock. A LANE_RESET write realigns
single lanes. What each reset clears and keeps is listed in the interface
document, section "Resets". Here we derive how long the card takes to
recover, counted from the release of each reset.

Start-up sequence
~~~~~~~~~~~~~~~~~

The steps below run after ``rst_n`` rises, in ``clk50`` edges counted from
the first one after the rise. The count windows of the clock monitor run
freely from the release of ``rst50``, so the sequence takes the same number
of cycles every time.

===========================================================  ======  =====
Step                                                         Cycles  Edge
===========================================================  ======  =====
``rst50`` released by its synchronizer                            3      3
sequencer and first count window start                            1      4
PLLs held in reset for 64 cycles, then released                  64     68
first window ends, not used, because it began with the        4,032  4,100
PLLs in reset
second window ends with the count in range and both PLLs      4,096  8,196
locked, gearing start requested
gearing start-up in ``rx_phy`` (1 + 4 x 16)                      65  8,261
ready flag through a two-flop synchronizer, core reset            3  8,264
released
core ready after the settling wait of 8 cycles                    9  8,273
===========================================================  ======  =====

Core ready is GLOBAL_STATUS bit 0 and ``led[0]``. The units leave reset 5
``clk120`` cycles after the sequencer releases the core reset, and the
sequencer sees them out of reset within 6 ``clk50`` cycles, inside its
settling wait. The sequence needs the PLLs to lock within 4,000 cycles
(80 µs) of their release, or of the bunch clock's return, which we assume
for the device (the simulation model locks after 16 input periods). A PLL
that is not locked at the end of a window costs one more window, 4,096
cycles, and one that has not locked 2^16 cycles (1.31 ms) after its release
is reset again.

Core ready
~~~~~~~~~~

=====================  ===================================  ===============
Reset                  Released at                          Core ready, at
                                                            most, ``clk50``
                                                            cycles
=====================  ===================================  ===============
power-up               first ``clk50`` edge of the          8,528
                       configured device                    (170.6 µs)
``rst_n``              ``rst_n`` rises                      8,273
                                                            (165.5 µs)
GLOBAL_CTRL bit 0      acknowledge of the write that        7 (140 ns)
                       clears the bit
PLL lock loss          lock falls at the PLL                8,337
                                                            (166.7 µs)
bunch-clock stop       first bunch-clock edge after the     16,461
                       stop                                 (329.2 µs)
=====================  ===================================  ===============

At power-up the counter holds ``rst50`` for 256 edges, so core ready comes
256 + 8,273 - 1 = 8,528 cycles after the first edge.

A write that clears GLOBAL_CTRL bit 0 changes the bit at its decode, and
the acknowledge follows two cycles later. The sequencer releases the core
reset in the cycle after the decode and sets core ready 8 cycles after
that, so core ready comes 9 cycles after the decode and 7 after the
acknowledge.

A lock loss is seen 3 cycles after the lock falls, through its synchronizer.
The PLLs are then held in reset for 65 cycles, and the sequencer waits for
the end of the next window and then of one more, at most 8,192 cycles in
all, at which the count must be in range and both PLLs locked. The gearing
and the core then take 65 + 3 + 9 = 77 cycles, as after ``rst_n``, which
gives 3 + 65 + 8,192 + 77 = 8,337 cycles.

A stopped bunch clock is seen when the PLLs lose lock, and at the latest at
the end of the second window after the stop (8,192 cycles, 164 µs), whose
count is then too low. After the clock returns, a window passes once the
clock was there for at least 3,072 of its 3,276.8 edges, so the first
window that passes ends at most 8,192 cycles after the return. When the
sequencer still waits for the PLLs at that point, it goes on at that window
end or the next. When its wait of 2^16 cycles has run out, it holds the
PLLs in reset until that window end and then starts again with the PLL
reset and two windows. The worst case is therefore 8,192 + 8,192 + 77 =
16,461 cycles.

Lanes and output
~~~~~~~~~~~~~~~~

A core reset drops the alignment of every lane and the synchronization of
the card. The lanes search again from the release of the core reset, and
the card synchronizes on the next BC0 that it decodes, from the event 0
that follows it.

A searching lane makes one check per frame of 18 cycles. Before the right
offset comes round at most 71 checks fail, each moving the offset by one
bit and every fourth one costing a skipped cycle, and 64 passing checks
then align the lane, which takes 135 x 18 + 18 + 2 = 2,450 cycles (20.4 µs)
with the registered result. A check that passes at a wrong offset by chance,
1 in 256 for a whitened frame, costs one frame more. We allow 160 frames,
2,880 cycles (24 µs), which leaves room for 23 such checks.

The lanes lock when the frames of event 0 are read, 6 cycles after the
reference arrival of event 0, if they are aligned by then and the card has
decoded the BC0 of that orbit. Event 0 comes once per orbit, every 10,692
cycles. Its reference arrival lies ``RX_DELAY + 3 slot`` cycles after the
start bit of its BC0, which is decoded 17 crossings after that bit. With
``RX_DELAY + 3 slot`` of at least 83 cycles the BC0 is decoded before its
event 0 is read, and a smaller value can cost one orbit more. The first BC0
that the card decodes starts at most one orbit after the release, and
``RX_DELAY + 3 slot`` is far below the 2,880 cycles of the search, so the
alignment decides. The reference arrival of the event 0 on which the lanes
lock comes at most 2,880 + 10,692 - 6 = 13,566 cycles after the release.
Every lane is locked (LANE_LOCK and ``led[2]``) 7 cycles after that
reference arrival, and the output frame of event 0, which is the first with
neither error flag, starts 36 cycles after it. The core is ready only after
the release, so we count from core ready:

==============================================  ================================
Step after core ready                           At most, ``clk120`` cycles
==============================================  ================================
every lane locked                               13,573 (113.1 µs)
first output frame without an error flag        13,602 (113.35 µs)
==============================================  ================================

The same figures hold for a LANE_RESET, counted from the acknowledge of the
write. The lane is reset before the acknowledge and the card stays
synchronized, and the frames in between carry the data error.

The rule of 83 cycles has room to spare. In simulation the frame takes its
first force 10 cycles after the last bit of the BC0 is sampled, 7 of them
the frame's settling wait, which is orbit cycle 61 + ``TTC_PHASE`` after
the start bit. The force comes 15 cycles before the reference arrival of
event 0, so the card synchronizes in the orbit of its first BC0 when
``RX_DELAY + 3 slot`` is at least 76 + ``TTC_PHASE``, and one orbit later
below that. The rule therefore leaves 5 cycles at ``TTC_PHASE`` 2 and 7 at
``TTC_PHASE`` 0. For slot 5 and ``TTC_PHASE`` 2, ``RX_DELAY`` 68 is the
smallest value that the rule allows, and the card still synchronizes in the
first orbit down to 63, while at 62 it synchronizes one orbit later.

These figures are for lanes in manual mode. A lane in automatic mode is also
centred again before it locks ("Timing of the engine"), which adds at most
75 µs for one lane and 0.85 ms when every lane of a side restarts at once,
as after a core reset. After a ``clk50`` reset every register holds its
reset value (``RX_DELAY`` is 0 and every lane is automatic), so the lanes
and the output wait for the host to set the card up again. The figures
above then count from the end of that configuration, once every delay has
reached its tap (interface, "Input delays").

What is checked
~~~~~~~~~~~~~~~

The card testbench times these figures at the pins and fails when one
exceeds its maximum. It times core ready after power-up in every case. In
the resets case it also times core ready after the soft reset, a 10 µs
bunch-clock stop and ``rst_n``, and every lane locked and the first output
frame without an error flag after the lane reset, the soft reset and the
clock stop. Right after power-up it reads every register whose reset value
is stated (CORE_CTRL, EYE_CTRL, and DELAY_TAP and EYE_STATUS of every
lane). After ``rst_n`` it reads CORE_CTRL, EYE_CTRL and those of lane 31,
which was manual before, and after the soft reset and the clock stop it
reads CORE_CTRL back unchanged. In the resets case it measured the
following.

=====================  ===============  ===============  ================
Reset                  Core ready       Every lane       First output
                                        locked           frame
=====================  ===============  ===============  ================
power-up               8,528 cycles
``rst_n``              8,272.5 cycles
GLOBAL_CTRL bit 0      7 cycles         77.4 µs          77.7 µs
bunch-clock stop       125.1 µs         32.9 µs          33.2 µs
LANE_RESET                              73.4 µs          73.6 µs
=====================  ===============  ===============  ================

The PLL lock loss is covered only within the clock stop, because the PLL
model loses lock only when its input stops. Lanes in automatic mode, and the
lanes and output after ``rst_n``, are not timed.

Latency budget
--------------

The latency is fixed at 36 cycles from the reference arrival of the last
input word to the first output word at the pins. The chain below is counted
in cycles after the reference arrival of nibble 17. Each unit has a fixed
latency, so the total does not depend on the data.

==================================================  ======  =========
Step                                                Cycles  Reached
==================================================  ======  =========
receivers: gearing, phase buffer, alignment, skew        6  nibble 17
buffer (``P_rx``), so nibble 15 is read at 4
de-whitening, spy and playback                           1  5
row unpacking, decode tables, moments, ratio,            9  14
register from decode to summer, window sums,
binning, one cycle of entry wait
scorer, root to leaf sum, ranking key (``L_sc``)        13  27
overlap removal, block winners, ranking                  5  32
output framing, earliest frame start                     1  33
reserve, taken by the output delay                       1  34
output serializers (``P_tx``)                            2  36
==================================================  ======  =========

The output frame starts on ``tx_nib`` 28 cycles (``OUT_START``) after the
core reads nibble 17, so the reserve sits in the output framing's hold of
the results. A later change that adds a cycle to the chain takes it from the
reserve and leaves the pins unchanged. The budget had 3 reserve cycles. The
register from the decode to the summer took one in release 1.0, and the
ranking key took one in release 1.1, in the scorer's cycle 12, so 1 is
left.

Clock crossings
---------------

Every crossing has a synchronizer and a bound on its routed delay.
``tools/crossings.py`` reads the routed report of nextpnr, which lists the
largest delay between every pair of clock domains without a requirement,
and fails on a pair that is missing from this table or exceeds its bound.
The bounds are periods of the clocks at the top of the bunch clock's band
(40.084 MHz), as the constraints ask.

==========================  ===================================  ==========
Crossing                    Synchronizer                         Bound, ns
==========================  ===================================  ==========
``sclk`` of each side to    four-entry phase-compensation        8.316
``clk120``                  buffer, read more than one period
                            after its write
``clk120`` to ``clk240``    kept ``clk120`` copy, loaded at the  4.158
                            ``clk240`` edge halfway through the
                            ``clk120`` cycle
``clk40_pll`` to            toggle flop, two-flop chain          8.316
``clk120``
``clk50`` to ``clk120``     four-phase request, two-flop         16.63
                            synchronizer, data held while the
                            request is up
``clk120`` to ``clk50``     acknowledge and status, two-flop     20.0
                            synchronizers. Core read data held
                            under the acknowledge, taken only
                            while the core is ready
``clk50`` to ``sclk``       gearing start-up, two-flop           8.316
                            synchronizers. The delay taps drive
                            DELAYF directly from ``clk50``
bunch clock to ``clk50``    monitor toggle, two-flop             20.0
                            synchronizer
PLL lock to ``clk50`` and   two-flop synchronizer, reset         20.0
reset to ``clk120``         synchronizer with asynchronous
                            assertion
``clk50`` to ``clk240``     core hold into the serializers'      20.0
                            reset synchronizer, asynchronous
                            assertion
pins to ``clk120`` or       input flops and two-flop             8.316 or
``clk50``                   synchronizers                        20.0
``flash_miso`` to           none, sampled a whole SCK period     20.0
``clk50``                   after our own edge launched it
==========================  ===================================  ==========

Hold
~~~~

nextpnr reports no hold time, so we check hold on the routed design
ourselves with ``make hold``. It loads each routed seed into nextpnr with
``--run tools/hold_extract.py``, which replaces the flow, so nothing is placed
or routed again, and the script writes the minimum delay of every routed
connection summed over its bound pips. ``tools/hold_check.py`` then carries
the earliest arrival from every register and pin through the logic to every
register input, block RAM, multiplier and I/O logic input. Every
register-to-register path is covered, within a domain and across domains,
about 102,000 endpoints per seed. ``make hold`` takes every seed of ``SEEDS``
from the folder of the last ``make pnr`` (``HOLD_PNR`` names another) and
fails when a seed's routed design is missing or an endpoint has negative
slack.

An endpoint meets hold when the launch clock arrival, the clock-to-out and
the data delay together reach it no earlier than the capture clock arrival
plus its hold time. The figures are the following.

========================  ====================================================
Quantity                  Figure used
========================  ====================================================
routed connection         nextpnr's pip minimum divided by 1.1, the factor
                          nextpnr puts on the database's figures
cell arc, clock-to-out    minimum of the Project Trellis speed grade 8 data
hold time                 largest figure in that data for the pin
ODDRX1F data and reset    0.258 ns, assumed, because the data gives none (it is
                          the largest hold of any I/O logic input)
clock arrival             minimum routed delay from the PLL output, divider or
                          pin, for launch and capture alike
clock uncertainty         none
========================  ====================================================

Launch and capture clocks both take their minimum, as in a fast-corner
analysis, so the part of their paths that they share cancels. Note that the
database gives the global and edge clock spines no delay. The skew between
two sinks of one global clock is therefore modelled in their last few pips
only, and the worst slack of a run is the skew that the spines may add
before a path fails.

A related crossing uses the edge pair below. Its lower bound is its largest
hold time plus the clock skew (latest capture clock less earliest launch
clock) minus the edge, and its least routed delay must not be below it. The
``sclk`` phase is unknown, but the pointer distance holds at every phase, so
no skew enters there.

==========================  =======================================  ========
Crossing                    Capture edge that must not see new data  Edge, ns
==========================  =======================================  ========
``clk120`` to ``clk240``    the coinciding ``clk240`` edge           0
``clk40_pll`` to            the coinciding ``clk120`` edge           0
``clk120``
``sclk`` to ``clk120``      the last read of the entry, at least     8.316
                            one period before it is rewritten
==========================  =======================================  ========

``tools/crossings.py`` prints each lower bound beside the upper bound and
fails when the hold figures of the same routed seed are missing. nextpnr's
largest delay leaves out the clocks themselves, so for these crossings it
also adds the skew of the slow side (latest launch clock, earliest capture
clock) and checks the sum against the upper bound. This mattered for
``clk40_pll``, which nextpnr routed on fabric wires in run 3, so its register
saw the clock 3 to 6 ns after the ``clk120`` registers did. ``clock_gen`` now
drives that register through a DCCA onto a global clock.

Asynchronous crossings are not checked for hold, because their synchronizers
take any arrival. I/O logic inputs without a capture clock (DELAYF controls,
the IDDRX2F reset and the pad data) are listed with their least delay only,
and the design uses no input or output register of the I/O logic. The check
fails on a cell type, mode or connected port that it does not model, on a
route that differs from the run's own report, and on a combinational loop.

References
----------

- JEP/JEM status, "JEM functionality": the pipelined and derandomized
  readout of accepted input data and results ("DAQ/RoI"), and spy and
  playback memories cycled by a broadcast command ("Diagnostics/Control"),
  which this card follows for its accept path and its spy memories.
- JEP/JEM status, "Energy sum merger algorithm": look-up tables whose
  contents are computed and downloaded over the crate bus for each new set of
  thresholds, as our decode tables are.
- Lattice, "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and
  Multiple Boot Feature", Introduction: the golden pattern that the device
  loads when the first pattern is corrupted, which our fallback image is.
- Lattice, "ECP5 and ECP5-5G Family Data Sheet", sysCONFIG Port Timing
  Specifications: the least PROGRAMN low pulse that the device accepts,
  against which the interface document sets the RELOAD pulse.
- JEM1 Specifications, opening section: board control and timing control in
  one device beside the real-time algorithm, as our register bus, timing
  line and clock monitor share the card's one device.
- JEP/JEM status, "JEM functionality", and JEM1 Specifications, "Other
  changes": the bunch clock taken from the TTC system through an on-board
  receiver and a PLL, with no tolerance or jitter figure. JEP/JEM status,
  "JEM prototype implementation details", names jitter tolerance only for
  the deserialisers. The clock figures of "Tolerance and jitter" are
  therefore our own.

Resources
---------

The table compares each unit with the requirements' estimate. Our figures
are LUT4 plus two per CCU2C (a CCU2C holds two LUT4), from the CI netlist,
which keeps the hierarchy, at commit 1c64f16. The receivers and the scorers
were measured again on the CI netlist after the savings described under
"Fill". The PFUMX and L6MUX21 of the feature and leaf selects are not
counted, because they are the slices' own multiplexers and take no LUT. The
estimates are neither padded nor cut to.

=================================  =========  ========  =====  ======  =====  ======
Unit                               Estimate   Ours      EBR,   EBR,    MULT,  MULT,
                                   LUTs       LUTs      est.   ours    est.   ours
=================================  =========  ========  =====  ======  =====  ======
receivers, 32 lanes (with PHY)     6,400      6,909     12     0       0      0
payload path, spy and playback     above      866       above  8       0      0
tower decode                       3,600      4,030     8      30      8      78
window summers                     9,600      9,116     6      0       72     0
tree-ensemble scorers, 6           19,200     24,048    96     96      0      0
overlap removal and ranking        4,500      5,723     0      0       0      0
output framing, accept, readout    3,700      3,161     16     10      0      0
timing, register bus, monitor,     2,000      2,599     0      1       0      0
flash
=================================  =========  ========  =====  ======  =====  ======

The receivers include the two eye-centring engines (998 LUT4). The decode
holds the 72 moment multipliers, which the estimate put in the summers, and
six reciprocal tables in block RAM, one per tower column. Each scorer takes 4,008 LUTs: 16 trees
of 221 (three feature selects of 32 LUT4, the node-record muxes and compares,
and the leaf select) and 472 for the host access and leaf sum.
The leaves of each tree sit in 12 DPR16X4, because neither port of the node
block RAM is free in the leaf-read cycle, and the six scorers' 1,152 DPR16X4
take another 6,912 logic-cell places, which no LUT count shows.

Growth of the upgrade
~~~~~~~~~~~~~~~~~~~~~

The field upgrade may grow the window summers and the scorers by a tenth
each. ``make resources`` checks this in CI on the CI netlist, which the
synthesis check has already built. ``tools/resources.py`` follows the netlist
hierarchy down from the top-level instances of each unit and adds up every
cell below them. LUTs are counted as in the table above (LUT4 plus two per
CCU2C), and flip-flops, DPR16X4, DP16KD and MULT18X18D are counted apart.
PFUMX, L6MUX21 and the clock and I/O primitives are not counted. The units
are made of these instances:

====================================  =================================================
Unit                                  Top-level instances
====================================  =================================================
receivers, 32 lanes (with PHY)        ``u_rx_left``, ``u_rx_right``, ``u_link``
payload path, spy and playback        ``u_payload``
tower decode                          ``u_decode``
window summers                        ``u_summer`` (six ``summer_lane``, two ``window_count``)
tree-ensemble scorers, 6              ``g_scorer[0].u_scorer`` to ``g_scorer[5].u_scorer``
overlap removal and ranking           ``u_rank``
output framing, accept, readout       ``u_tx_frame``, ``u_tx_phy``, ``u_accept``
timing, register bus, monitor, flash  ``u_ttc``, ``u_frame``, ``u_regbus``,
                                      ``u_core_regs``, ``u_monitor``
the rest                              ``u_clocking``, ``u_reset_tree``, ``u_config_rst``,
                                      ``u_bank`` and the top level's own cells
====================================  =================================================

The top level's own cells include the register from the decode to the
summers and the ensemble access logic, so neither counts towards the
summers' or the scorers' limit.

The baseline is release 1.0, commit 13f3bde. We synthesized its CI netlist
at that commit and wrote the tool's figures to
``tests/cases/resources_release_1_0.txt``. The summers and the scorers may
each exceed their release 1.0 LUTs by a tenth, rounded down to whole LUTs,
so the summers may reach 10,027 LUTs and the scorers 26,452. The other units
and the other cell counts are printed with their growth but not limited.
The check also fails when the netlist, its Yosys statistics or the baseline
is missing, when a baseline line cannot be read, when an instance of the
table is missing (the scorers must be exactly six), when a top-level
instance belongs to no unit, when a cell type is unknown, and when the units
do not add up to the card totals in the Yosys statistics. A new top-level
instance in the upgrade must therefore be given a unit in the tool before CI
passes.

At 13f3bde the summers (9,116) and the scorers (24,048) match the table
above. The receivers, payload path, decode, overlap removal, output
framing, accept path and register bus changed after their figures there were
measured, so their release 1.0 figures differ from it by 7 to 158 LUTs. The
block RAM and multiplier counts are the same. The release 1.1 columns below
were counted on commit ba8a840, the release 1.1 image with every mend since,
and both tables are printed by
``tools/resources.py --rst``. The summers shrink,
because the new energy and moment sums add each new row once (about 2,176
LUTs less) while features 8 and 9 add about 890. The scorers grow by 9.4%,
154 LUTs inside their limit, with the wide trees' pair path, the second
score and the key. Overlap removal grows by 17.5% and 1,210 flip-flops,
because it ranks by the key and carries the first score and the second
score's field for every window. The receivers grow by 8.8%, with the lanes'
frame numbering, which holds its count through a failed frame (9 LUT4 per
lane), and with the lanes' registered event number compares, and the payload path takes 160 flip-flops more for the
masked-lane clear and the spy's own copy of the line.

==========================================  =======  =======  ======  =======  ======
Unit                                        Release  Release  Growth  Growth,   Limit
                                                1.0      1.1                %
==========================================  =======  =======  ======  =======  ======
receivers, 32 lanes (with PHY)                7,067    7,692    +625    +8.8%
payload path, spy and playback                  930      965     +35    +3.8%
tower decode                                  3,939    3,918     -21    -0.5%
window summers                                9,116    7,730  -1,386   -15.2%  10,027
tree-ensemble scorers, 6                     24,048   26,298  +2,250    +9.4%  26,452
overlap removal and ranking                   5,730    6,734  +1,004   +17.5%
output framing, accept, readout               3,207    3,236     +29    +0.9%
timing, register bus, monitor, flash          2,514    2,614    +100    +4.0%
the rest (clocks, resets, bank, top level)      154      156      +2    +1.3%
card                                         56,705   59,343  +2,638    +4.7%
==========================================  =======  =======  ======  =======  ======

==========================================  ======  ======  ========  ========  ====  ====  =====  =====
Unit                                           FF,     FF,  DPR16X4,  DPR16X4,  EBR,  EBR,  MULT,  MULT,
                                               1.0     1.1       1.0       1.1   1.0   1.1    1.0    1.1
==========================================  ======  ======  ========  ========  ====  ====  =====  =====
receivers, 32 lanes (with PHY)               3,994   4,248       116       116     0     0      0      0
payload path, spy and playback               1,295   1,463         0         0     8     8      0      0
tower decode                                 3,909   3,909         0         0    30    30     78     78
window summers                               4,111   4,812         0         0     0     0      0      0
tree-ensemble scorers, 6                    26,346  28,356     1,152     1,152    96    96      0      0
overlap removal and ranking                  2,459   3,669         0         0     0     0      0      0
output framing, accept, readout              4,225   4,227        63        63    10    10      0      0
timing, register bus, monitor, flash         1,630   1,767         0         0     1     1      0      0
the rest (clocks, resets, bank, top level)     849     848         0         0     0     0      0      0
card                                        48,818  53,299     1,331     1,331   145   145     78     78
==========================================  ======  ======  ========  ========  ====  ====  =====  =====
resources: PASS: summers 7730 of 10027, scorers 26298 of 26452 LUTs allowed

Fill
~~~~

The device has 83,640 logic cells (TRELLIS_COMB). Run 3 placed 73,855 of
them (88%) with 1,315 RAMW, and there router2 did not converge and router1
needed 49 minutes, with 6.4 ns of the worst 8.3 ns path in routing. Run 4, at
69,388 (83%), routed on every seed with router1, and clk120 missed on one
path of 9.1 to 11.0 ns, a compare whose result fanned out across the die,
which a register removes. We therefore
take 85% (71,100 cells) as the most that the router can be asked to close
at 120 MHz on this device, and the upgraded image must stay below it.

The field upgrade may grow the summers and scorers by a tenth, which is
3,541 LUTs at the figures of commit 1c64f16, or about 3,540 logic cells
(4.2% of the device). The release must therefore stay at or below 80.8%
(67,560 cells). Run 6 placed 68,939 cells (82.4%), about 1,380 cells over
this fill.

The scorers and the receivers have since been made smaller without a change
of result, latency or register map (Microarchitecture, "Scorer logic in
slice primitives" and "Receiver logic"). Packed without placement
(``make pack``), the card went from 69,017 cells (82.5%) to 66,161 (79.1%),
which is 1,399 cells inside the 80.8%, with 46,615 flip-flops instead of
44,593 and still 1,331 RAMW and 145 DP16KD. With the tower decode's column
copies as well, run 9 placed and routed 66,195 cells (79.1%) and 46,929
flip-flops, and the release run 66,374 cells (79.4%) and 47,768 flip-flops
on its committed seed. At the new figures the
upgrade's tenth would be 3,316 LUTs, but the limit above keeps the larger
one. The decode, 430 LUTs over its estimate, is the next saving in view.

The upgraded image fills more than 80.8%. The release run of the release
1.1 image (commit 07fcd34) packs 69,750 logic cells (83.4%), 320 of them
local constant drivers, and 52,221 flip-flops, 2,190 cells above the 80.8%
and 1,350 below the 85% that the router can be asked to close. In the CI netlist of commit ba8a840 the card grows by 2,638 LUTs, the
scorers by 2,250 and overlap removal by 1,004, while the summers shrink by
1,386.
