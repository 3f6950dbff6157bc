Interface
=========

This document states what is seen at the card's pins and registers, so that
the card can be verified from outside. Frame formats, the register map and
the memory layouts are in the specification. Here we give the pins, the
timing at each interface, the bus protocol, and the outcome wherever two
requests can meet on one register, memory or resource.

Pins
----

============== ===== ========= ===================================== =====
Port           Dir   Standard  Use                                   Bank
============== ===== ========= ===================================== =====
clk40_p        in    LVDS      bunch clock, 40 MHz                   6
rx_p[15:0]     in    LVDS      input lanes 0 to 15, 480 Mb/s          6, 7
rx_p[31:16]    in    LVDS      input lanes 16 to 31, 480 Mb/s         2, 3
tx_p[4:0]      out   LVDS      output lanes 0 to 4, 480 Mb/s          6, 7
tx_p[5]        out   LVDS      readout lane, 480 Mb/s                6, 7
clk50          in    LVCMOS33  local oscillator, 50 MHz              0, 1
rst_n          in    LVCMOS33  card reset, active low                0, 1
bus_ad[15:0]   inout LVCMOS33  register bus address and data         0, 1
bus_ale        in    LVCMOS33  address latch enable                  0, 1
bus_rnw        in    LVCMOS33  1 read, 0 write                       0, 1
bus_stb_n      in    LVCMOS33  data strobe, active low               0, 1
bus_ack_n      out   LVCMOS33  acknowledge, active low               0, 1
bus_err_n      out   LVCMOS33  bus error with acknowledge            0, 1
ttc_l1a        in    LVCMOS33  L1 accept, one bit per crossing       0, 1
ttc_cmd        in    LVCMOS33  broadcast commands, one bit/crossing  0, 1
ga[4:0]        in    LVCMOS33  geographic address, pulled up         0, 1
busy           out   LVCMOS33  derandomizer busy                     0, 1
led[3:0]       out   LVCMOS33  status lights                         0, 1
flash_cs_n     out   LVCMOS33  configuration flash select            8
flash_mosi     out   LVCMOS33  configuration flash data out          8
flash_miso     in    LVCMOS33  configuration flash data in           8
reload_n       out   LVCMOS33  reload, open drain to PROGRAMN        0
============== ===== ========= ===================================== =====

The balls are in ``constraints/avocado.lpf`` and are checked against the
device database by ``tools/pincheck.py``. The frequency and jitter that the
card accepts on ``clk40_p`` and ``clk50`` are given in the specification,
section "Tolerance and jitter". In the primary image ``led[0]`` shows core
ready, ``led[1]`` synchronized (CORE_STATUS bit 0), ``led[2]`` every one of
the 32 lanes locked, masked lanes included, and ``led[3]`` a late result or a
scheduling fault in overlap removal, held until the next core reset.

A late result is one that the ranking delivers after its output frame has
started. A scheduling fault is an event, opened by window 4 from scorer 0,
in which any scorer delivers a window that the entry schedule does not
place in that phase, or misses one that it does. The summers deliver every
window of every event in a valid event frame, also of events sent with the
data error flag, because the towers are decoded whatever the lane status.
Start-up, lane lock and loss, and the recovery after a core reset therefore
leave ``led[3]`` low, and so does an RX_DELAY write, which drops the frame
only between two events. An event whose frame stops being valid part way
through (a BC0 adopted at a new count, a lost crossing phase) can raise it.
It must stay low while ``led[0]`` is high in every run in which no result
is late and no window is lost, and it must be high from 3 cycles after the
faulty window is on the scorer outputs until the next core reset.

Lanes
-----

Every input lane carries one 72-bit frame per event of this card, back to
back, at 480 Mb/s. Event ``n`` of the orbit is the card's crossing
``b = slot + 6n``. The reference arrival of event ``n`` is the cycle in which
the last input word (nibble 17) of its frames is at the pins for the latest
lane that can still be read, ``RX_DELAY`` cycles after the first cycle of
crossing ``b``. A lane may arrive up to 24 cycles before the reference
arrival. The host sets ``RX_DELAY`` once for the installation, to the latest
arrival of any lane. A later write drops synchronization until the next
event 0 (see "When requests meet").

The first output word (nibble 0) of the output and readout frames of event
``n`` is at the pins exactly 36 cycles after its reference arrival. Output
frames run back to back, one per event, whether or not the card is
synchronized. While the core is in reset, every output lane is driven low.

Input delays
------------

The card centres every lane's input delay in its eye by itself, at start-up
and whenever a lane that has lost alignment returns, as the specification
describes under "Input delays and eye centring". The host needs no access for
this. It sees each lane's state, centre tap and eye width in EYE_STATUS.
During a scan (state 1) the lane is not locked (LANE_LOCK), so the events
carry the data error as for a lost lane. A lane whose eye moves while it
stays aligned keeps its tap, because only a loss of alignment starts a new
scan. A scan of an eye cut short by tap 0 or 127 (narrower than 63 taps) is
turned down, as the specification describes under "Scan". The lane then goes
from state 1 back to state 0 and is scanned again at its next search tap.

The host can take any lane over, and the outcome of each access is below.
An access that ends with a bus error (the core not ready) changes nothing.

================================  ============================================
Host access                       Outcome
================================  ============================================
DELAY_TAP ``l`` written           Lane ``l`` is manual (state 3) from the
                                  acknowledge on, and stays manual. Its delay
                                  reaches the written tap within 5.5 µs when
                                  no other lane is moved or scanned, and
                                  otherwise after the running scan and the
                                  moves of the lanes visited before it.
EYE_STATUS ``l`` written with     With EYE_CTRL bit 0 set, lane ``l`` is
bit 0 set                         automatic and waiting (state 0) from the
                                  acknowledge on, and is parked at tap 64 and
                                  scanned as after a loss. A centred lane in
                                  use is moved as well, so its events carry
                                  the data error until it is centred and
                                  locked again. With EYE_CTRL bit 0 clear the
                                  lane reads manual (state 3) and is scanned
                                  once the bit is set.
EYE_STATUS ``l`` written with     No effect.
bit 0 clear
EYE_CTRL bit 0 cleared            Every lane is manual from the acknowledge
                                  on, and its delay follows DELAY_TAP. The
                                  host writes DELAY_TAP first to keep the
                                  taps where they are.
EYE_CTRL bit 0 set again          Every lane not made manual by a DELAY_TAP
                                  write is waiting and is scanned again,
                                  also a lane in use, as for a rescan. A lane
                                  made manual by a DELAY_TAP write, also one
                                  written before clearing the bit, stays
                                  manual until its own EYE_STATUS rescan
                                  write.
================================  ============================================

The centre and width of a lane keep the values of its last scan that was not
turned down, also in manual mode, and read 0 after a ``clk50`` reset until
the lane is first centred.

Timing line
-----------

``ttc_l1a`` and ``ttc_cmd`` change once per crossing and are sampled on cycle
``TTC_PHASE`` of the crossing, where cycle 0 is the one that starts at the
rising edge of the bunch clock. The host sets ``TTC_PHASE`` so that the sample
falls in the middle of the bit. Command encoding and actions are in the
specification.

Register bus
------------

Protocol
~~~~~~~~

Each access has an address phase and one or more data phases:

1. The host drives the address on ``bus_ad`` and raises ``bus_ale``. It holds
   the address until it lowers ``bus_ale``.
2. For each data phase the host sets ``bus_rnw``, drives ``bus_ad`` for a
   write, and lowers ``bus_stb_n``.
3. The card lowers ``bus_ack_n``, and ``bus_err_n`` with it for an error. For
   a read, ``bus_ad`` carries the data from at least one ``clk50`` cycle before
   ``bus_ack_n`` falls.
4. The host raises ``bus_stb_n``. The card releases ``bus_ad`` and raises
   ``bus_ack_n`` and ``bus_err_n``.

Further data phases without a new address phase access the same address.
This is how a block of memory words is written or read through MEM_DATA,
whose word index increments after every access.

Timing budget
~~~~~~~~~~~~~

Every bus input passes a two-flop synchronizer in ``clk50`` (20 ns), so the
card sees an edge between 20 and 60 ns after it happens. The figures marked
"assumed" are board and host figures that the card relies on.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - ``bus_ale`` high
     - at least 80 ns
     - synchronizer and capture, 60 ns, plus margin
   * - address valid before ``bus_ale`` rises
     - at least 0 ns
     - sampled more than 20 ns after the edge, in the synchronizer cycle
       that first sees ``bus_ale`` high
   * - ``bus_stb_n`` falls after ``bus_ale`` falls
     - at least 0 ns
     - the address is taken within 100 ns of ``bus_ale`` rising
   * - ``bus_rnw`` and write data valid before ``bus_stb_n`` falls
     - at least 0 ns
     - sampled more than 20 ns after ``bus_stb_n`` falls, in the same way
   * - write data held
     - until ``bus_ack_n`` falls
     - handshake
   * - output spread, by which ``bus_ad`` can trail ``bus_ack_n`` and
       ``bus_err_n`` at the card's balls
     - at most 12 ns
     - routed design, checked on every seed (below)
   * - read data valid before ``bus_ack_n`` falls, at the card's balls
     - at least 8 ns
     - one ``clk50`` cycle less the output spread
   * - host drives ``bus_ad`` again after ``bus_ack_n`` rises
     - at least 20 ns
     - the card releases ``bus_ad`` in the cycle that raises ``bus_ack_n``,
       and at the balls the release can trail by the output spread and the
       board skew (5 ns)
   * - ``bus_stb_n`` falls again after ``bus_ack_n`` rises
     - at least 0 ns
     - four-phase handshake. The card serves a strobe only after it has
       seen ``bus_stb_n`` high
   * - board skew between bus lines
     - at most 5 ns
     - assumed

The read data and its output enable are loaded one ``clk50`` cycle before
the acknowledge, and the enable that releases ``bus_ad`` falls at the edge
that raises it. What the budget needs is therefore the difference between
the paths, not a bound on each. The spread is the latest ``bus_ad`` path
(value or enable) less the earliest ``bus_ack_n`` or ``bus_err_n`` path,
each counted from the ``clk50`` ball to the output ball. For example, with
``bus_ack_n`` at its ball 6 ns after the ``clk50`` edge and the slowest
``bus_ad`` bit at 9.5 ns, the spread is 3.5 ns and the data leads the
acknowledge by 16.5 ns. A card whose every path takes 14 ns would still
lead by the whole cycle, while one with the acknowledge at 2 ns and a data
bit at 15 ns would not meet the budget.

``make bus-timing`` runs ``tools/bus_timing.py`` on every routed seed, from
the extract of the hold check. For each of the 18 bus output balls it adds
the clock route, the register's clock-to-out, the routed connections and
LUTs, and the output buffer of the speed data (PADDO to PAD for the value,
PADDT to PAD for the enable). The handshake lines take the least figures and
``bus_ad`` the largest, and the spread gets the 0.15 ns of spine skew that
the clock and reset plan assumes for ``clk120`` (section "Constraints and
clock uncertainty"). The check fails when either spread is above its bound,
when a bus ball or one of its routes is missing, and when nextpnr's own
worst ``clk50`` to pin path does not match the extract. ``make pnr-check``
runs it on the committed seed, and the release summary gives it for every
seed.
On the committed seed 4 of the release image, commit 07fcd34, in its
release run (``runs/2026-12-26-release-1.1-seed4``) the read data spread
and the release spread are both 3.720 ns (the enable of ``bus_ad[3]``
latest at 10.157 ns, ``bus_err_n`` earliest at 6.538 ns), so the read data
leads the acknowledge by at least 16.28 ns at the card's balls.

A local register (below 0x0100) answers within 5 ``clk50`` cycles of the
synchronized strobe. A core register or memory word answers within the
handshake time, about 10 ``clk50`` cycles, plus up to 40 core cycles for a
memory that must wait for a free port. An access with no answer after 256
``clk50`` cycles ends with a bus error.

Configuration flash
-------------------

The flash master drives the flash in SPI mode 0 at 25 MHz (``clk50`` / 2),
most significant bit first. ``flash_cs_n`` falls 40 ns before the first
rising clock edge, rises 40 ns after the last one and stays high for at
least 160 ns between commands. The clock reaches the configuration clock pin
through USRMCLK, and ``flash_mosi`` changes with each falling clock edge.
``flash_miso`` is sampled by the ``clk50`` edge that ends each bit, a whole
clock period after the falling edge that launched it, because the round
trip below does not fit in half a period. It passes no synchronizer, since
it moves with our own clock.

nextpnr does not time the path through USRMCLK and the pins, so the budget
rests on the figures marked "assumed". The unit testbench runs the flash
model with the largest clock, data and board delays of this table and
checks the flash's setup and hold at its pins.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - clock register to the configuration clock pin, through USRMCLK
     - at most 12 ns, at least 2 ns
     - assumed
   * - data register to ``flash_mosi`` or ``flash_cs_n`` pin
     - at most 4 ns, at least 1 ns
     - assumed
   * - flash clock to output valid
     - at most 8 ns
     - assumed
   * - flash output hold after the clock
     - at least 0 ns
     - assumed
   * - board trace, each way
     - at most 3 ns
     - assumed
   * - ``flash_miso`` pin to its register, with setup
     - at most 5 ns
     - assumed
   * - read round trip against the sample
     - 12 + 3 + 8 + 3 + 5 = 31 ns against 40 ns, 9 ns margin
     - clock path, trace to the flash, flash output, trace back, pin to
       register
   * - ``flash_miso`` hold at the sample
     - at least the clock path, 2 ns
     - the next launch reaches the flash after the sampling edge
   * - ``flash_mosi`` setup at the flash
     - 20 + 2 - 4 - 3 = 15 ns against 2 ns (assumed)
     - half period and the least clock path, less the latest data path
   * - ``flash_mosi`` hold at the flash
     - 20 + 1 - 12 - 3 = 6 ns against 3 ns (assumed)
     - half period and the least data path, less the latest clock path and
       a clock trace up to 3 ns longer than the data trace
   * - ``flash_cs_n`` setup and hold to the clock, high time
     - 40 ns, 40 ns and 160 ns against 5, 5 and 50 ns (assumed)
     - whole ``clk50`` cycles
   * - read command (03) clock rate of the flash
     - at least 25.0025 MHz
     - assumed, 25 MHz and the oscillator's 100 ppm
   * - 64 KiB sector erase and page program time
     - at most 5.4 s
     - assumed, the master's time-out

Reload
------

``reload_n`` is wired to the device's PROGRAMN pin, which the board pulls up
to 3.3 V. The card never drives the pin high. Its output buffer is enabled
only for the reload pulse and is high impedance otherwise, and the
constraints also set the I/O open drain with its own weak pull-up. The pin is
released from the end of configuration and by every ``clk50`` reset, at once
and without a clock edge. The buffer's enable comes straight from a register
in ``clk50``, so the pin cannot glitch low.

The pulse must be long enough for the device to take it as a configuration
request. The figures marked "assumed" come from the device data sheet or the
board and have not been measured.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - ``reload_n`` low time
     - 64 ``clk50`` cycles, 1.28 µs
     - the RELOAD start
   * - PROGRAMN low pulse that the device accepts (tPRGM)
     - at least 110 ns
     - assumed, ECP5 and ECP5-5G Family Data Sheet, "sysCONFIG Port Timing
       Specifications"
   * - margin
     - 1.28 µs against 110 ns, 11.6 times
     - the two above
   * - the device keeps the pin driven low until it has taken the request
     - yes
     - assumed, the pin is one of its own user I/O
   * - board pull-up on PROGRAMN
     - holds the line high against the weak pull of the unconfigured ball
       during configuration
     - assumed

Timing budgets
--------------

The register bus and the flash have their budgets above. Here are those of
the lanes, the timing line and the two clock inputs. Figures marked
"assumed" come from outside the card (front-end cards, backplane, timing
system, the ECP5 data sheet) and are not measured here.

Input lanes
~~~~~~~~~~~

The card has no lane-to-lane timing requirement within a bit, because every
lane is centred by its own delay and aligned at its own bit offset. What it
needs is an open eye at each pair of balls and a phase that stays put after
the lane is centred.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - bit period
     - 2.083 ns
     - 480 Mb/s
   * - bit clock of the front-end cards
     - the bunch clock, so every lane runs at exactly 480 Mb/s in the card's
       clock with a fixed phase
     - assumed
   * - eye at the card's balls, after the sender's jitter, the cable, the
       board, crosstalk and the skew within the pair
     - at least 1.0 ns (40 taps)
     - assumed
   * - delay range
     - 128 taps of 25 ps, 3.2 ns, more than one bit (83 taps)
     - 25 ps assumed (specification, "Input delays and eye centring")
   * - margin on each side after centring
     - at least half the eye less 4.5 taps (0.11 ns), so 0.39 ns
     - the measured eye can be 4 taps short at each edge, because an edge
       lies between a passing and a failing probe, and the middle is rounded
       down
   * - phase drift of a lane after its scan (temperature, wander of the
       bunch clock between the front-end and the card)
     - at most 0.39 ns
     - the margin. Beyond it the lane's frames fail, the lane realigns and
       is scanned again, and its events carry the data error meanwhile
   * - jitter and setup and hold of the card's sampler
     - inside the measured eye
     - the scan measures the eye with the lane's own IDDRX2F on the running
       edge clock
   * - skew between lanes, whole frames
     - at most 24 cycles (200 ns) before the reference arrival
     - skew window, with ``RX_DELAY`` set to the latest lane

Output and readout lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The six lanes leave through ODDRX1F on ``clk240`` from A/B pairs of bank 7.
One load strobe moves the nibbles of all six lanes into their serializers,
so nibble 0 of every lane's frame leaves in the same bit slot, 36 cycles
after the reference arrival.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - bit period
     - 2.083 ns
     - 480 Mb/s, locked to the bunch clock
   * - skew between the six lanes at the card's balls
     - at most 0.2 ns
     - assumed. One global clock, one bank, no fabric route between
       serializer and pad
   * - skew between lanes, whole frames
     - none
     - one load strobe
   * - phase of the lanes to the bunch clock
     - fixed, the same after every relock, value not specified
     - the left PLL's feedback is its own 40 MHz output

A receiving card must therefore do the following.

* It finds the bit phase of each lane by itself, because the phase to the
  bunch clock is fixed but not given.
* It takes a bit-level skew between lanes of 0.2 ns plus that of its own
  board and cables.
* It aligns frames by the marker of event 0 and checks them with the CRC-8
  of the input lanes.
* It flags a lane as lost when the lane stays low. The card drives every
  output lane low while its core is in reset, while its PLLs relock and in
  the fallback image, and no frame aligns to a low line.
* On the readout lane it takes frames of zero payload without a marker as
  idle.

Timing line
~~~~~~~~~~~

``ttc_l1a`` and ``ttc_cmd`` are sampled by plain input flip-flops in
``clk120`` (``l1a_pin`` and ``cmd_pin`` in ``ttc_rx``), not by
synchronizers, so their timing is budgeted against the bunch clock. The
flip-flop takes the line at the ``clk120`` edge that ends cycle
``TTC_PHASE`` of the crossing, 8.33 x (``TTC_PHASE`` + 1) ns after cycle 0
starts. ``make pad-delays`` runs ``tools/pad_delays.py`` on every routed
seed. It adds the pad buffer of the speed data to the routed delay from each
pad to its first register, and finds the clock at that register from the
bunch clock's ball through the PLL, whose feedback route is compensated.
The figures below are those of the committed seed 4 of the release image,
commit 07fcd34, in its release run (``runs/2026-12-26-release-1.1-seed4``),
taken over both lines.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - bit period
     - 25 ns, one bit per crossing
     - timing line
   * - pad to first register, least and largest (d_min, d_max)
     - 3.136 ns (``ttc_cmd``) and 3.992 ns (``ttc_l1a``)
     - routed design and speed grade 8 pad buffer
   * - register setup and hold
     - 0 and 0.232 ns
     - speed grade 8 data, M input
   * - ``clk120`` at the register after the bunch clock at ball P3 (c_min,
       c_max)
     - 0.292 to 0.468 ns
     - routed design
   * - global spine delay and static phase error of the PLL
     - at most 0.5 ns either way
     - assumed. The database gives the spines no delay
   * - aperture A at the balls
     - d_max - d_min + c_max - c_min + setup + hold + 1.0 ns, 2.26 ns
     - sum of the above
   * - transitions of the line at the card's ball
     - within u either side of a fixed time against the bunch clock, with u
       at most (25 - 8.33 - A) / 2, 7.2 ns
     - assumed (timing system and backplane). The three sampling points are
       8.33 ns apart, so one of them has its aperture inside any free span
       of 8.33 ns + A

The aperture for ``TTC_PHASE`` p lies from 8.33 (p + 1) + c_min - d_max -
setup to 8.33 (p + 1) + c_max - d_min + hold after the bunch clock edge at
its ball. For the committed seed these are 4.6 to 5.9 ns, 12.9 to 14.2 ns
and 21.2 to 22.5 ns, each widened by the 0.5 ns above. The host takes the phase whose
aperture lies farthest from the line's transitions. Where these are not
known, it can try the three phases in turn while commands are sent and keep
one whose neighbours both count no command errors (CMD_ERRORS).

Clock inputs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Basis
   * - bunch clock
     - 40 MHz, LVDS, ball P3, dedicated input of the left PLL
     - pin plan
   * - input period jitter the PLL accepts
     - 1,000 ps peak to peak, for a phase detector frequency of 20 MHz or
       more (ours 40 MHz)
     - assumed, ECP5 family data sheet, sysCLOCK PLL timing
   * - VCO frequency
     - 480 MHz, inside the 400 to 800 MHz of the data sheet
     - assumed, same table
   * - bunch clock taken as present by the monitor
     - 37.5 to 42.5 MHz (3072 to 3481 edges in 4096 ``clk50`` cycles)
     - ``clock_monitor``. A stop is flagged, not a small frequency error
   * - local oscillator
     - 50 MHz, LVCMOS33, ball B11
     - pin plan
   * - tolerance of both clocks
     - specification, section "Clocks"
     - oscillator and timing system

The oscillator times the bus synchronizers, the flash clock and the
monitor's count window, so an offset of the oscillator moves the monitor's
limits above by the same fraction. Jitter of the bunch clock that passes the
PLL reaches the lanes' sampling clocks and the output lanes, and is part of
the drift margin of the input lanes.

Fallback image
--------------

The fallback image is built from the same constraints file, so every port
keeps its ball and I/O standard. The register bus, the timing line, the
input lanes and the flash behave as in the primary image. Registers of the
units that the fallback lacks keep what is written to them and read as 0
where they report status, and MEM_SELECT 0 to 2 end in a bus error at once.
Spy capture and MEM_SELECT 3, lane lock, the lane resets, the delay taps and
the error counters work as in the primary. The outputs are held as follows.

================  ==================================================
Port              Fallback image
================  ==================================================
``tx_p[4:0]``     driven low, constant
``tx_p[5]``       driven low, constant
``busy``          high
``led[0]``        core ready
``led[1]``        synchronized (CORE_STATUS bit 0)
``led[2]``        every lane locked
``led[3]``        on
``reload_n``      released, pulled low by RELOAD as in the primary
================  ==================================================

A constant line holds no frame at any bit offset: a low frame has a zero
marker and payload, and its CRC over 64 zero bits with seed 0xFF is 0xDB,
not the zero that the line carries. A receiver that checks frames as ours do therefore never aligns to
the lane and flags it as lost, and our own receivers would send
error-marked empty results for it. The readout receiver sees a lost readout
lane the same way. Busy stays high because the fallback takes no accept,
as the primary holds busy while its core is not ready. Run control masks
the card's busy to run the crate without it.

When requests meet
------------------

================================  ============================================
Case                              Outcome
================================  ============================================
Decode table, weight, shift, cut  Bus error while ``run`` is set. The stored
or class written while running    value does not change.
Decode table read while running   Allowed. The host port is separate from the
                                  data path's port.
Shadow bank written while a swap  Bus error. Also from the swap until the last
is armed, or while the previous   window of the previous bank has read its
bank drains                       leaves in every scorer.
Bank-swap command with nothing    Ignored. The active bank stays. No
armed, or with a swap already     register counts it.
waiting for its event
Active bank read while running    Allowed. The read waits for a free port
                                  cycle, at most one event.
Spy word read while it is being   The word read is undefined when the
captured                          capture writes it in the same cycle, as in
                                  the block RAM, and otherwise the old or the
                                  new word. The host reads after SPY_STATUS
                                  shows done.
Playback word written while it    The played word is the old or the new one,
is being played                   or undefined when both ports meet on it in
                                  one cycle. The host writes the memory only
                                  while playback is idle.
Accept when 16 full records wait  A truncated record of 2 frames is queued in
                                  accept order and counted in TRUNC_COUNT.
Accept for an event not yet, or   A truncated record with the data error set,
no longer, in the accept buffer   counted in TRUNC_COUNT.
Accept with 31 records queued     No record. The accept number, ACCEPT_COUNT
                                  and TRUNC_COUNT still advance, so the gap
                                  shows in the next header.
Two accepts for one event         Each gives its own record. A second accept
within 16 cycles                  within 16 cycles of the first gets a
                                  truncated record.
Write to MEM_DATA that ends in a  MEM_ADDR does not advance, so the host can
bus error                         repeat the access.
Write of a bank's TREE_COUNT      Taken. The bank's SCORE2_TREES, RANK_KEY
after SCORE2_TREES, RANK_KEY or   and SCORE2_SHIFT return to 0, so the
SCORE2_SHIFT                      second-score settings are written after the
                                  tree count.
Illegal second-score setting      Bus error, the bank unchanged. Writing
(see the specification,           SCORE2_TREES 0 while RANK_KEY is not 0 is
"Memories behind MEM_DATA")       refused, so the host clears RANK_KEY first.
RANK_KEY or SCORE2_SHIFT written  Taken for every window of the next bank
to the shadow bank in the first   that is swapped in. No window of the old
cycle that shadow writes reopen   bank sees it, because the bank's registers
                                  enter the window pipeline with its leaf
                                  read.
Any core access while the core    Bus error, ``bus_err_n`` with ``bus_ack_n``.
is in reset or not ready
Flash register write or buffer    Bus error. FLASH_STATUS, FLASH_CTRL,
access while a flash operation    FLASH_ADDR and FLASH_COUNT can be read.
runs
ERASE or PROGRAM aimed at a       Bus error. Nothing is sent to the flash and
protected sector                  the master stays idle.
DELAY_TAP written for a lane      The scan ends within 4.5 µs, at its next
under scan, or EYE_CTRL bit 0     probe or at its centre, and the delay
cleared during a scan             reaches the DELAY_TAP value within 10 µs of
                                  the write. A tap inside the scanned eye
                                  keeps the lane aligned.
EYE_STATUS rescan written for a   The running scan completes, and the lane is
lane under scan                   scanned once more after it.
RX_DELAY written while the card   Taken. A value that moves the event frame
is synchronized                   drops synchronization at the end of the
                                  event being read, within 40 cycles of the
                                  register taking it, until event 0 at the
                                  new place, at most one orbit (89.1 µs)
                                  later. The events in between carry both
                                  error flags, no candidate and bank bit 0,
                                  every lane reads unlocked, CORE_STATUS bit
                                  0 and ``led[1]`` are clear, and an accept
                                  gets a truncated record with the data error
                                  set. The output frame of event 593 that is
                                  being sent when the frame moves is cut
                                  short. From event 0 on the frames are 36
                                  cycles after the new reference arrival. The
                                  value already held changes nothing
                                  (specification, "Changing RX_DELAY").
DELAY_TAP written for a manual    The delay steps one tap per 40 ns to the
lane in use                       new value. Inside the eye the lane stays
                                  locked. Across an edge its frames fail,
                                  the events carry the data error, and the
                                  lane realigns without a scan.
``clk50`` reset during a flash    The command is cut and ``flash_cs_n`` rises.
operation                         The flash drops a command cut inside a byte.
                                  An erase or program that the flash has
                                  started runs on, and the next ERASE or
                                  PROGRAM waits until the flash is idle.
RELOAD start (0x3C5A) while a     Bus error. The pin stays released and the
flash operation runs              arm is kept, so the host can start again
                                  once FLASH_STATUS bit 0 is clear, if the
                                  arm has not lapsed. A device that reloaded
                                  from a flash busy erasing or programming
                                  would find no image.
RELOAD armed while armed          The arm counts its 4096 cycles from the
                                  later write.
RELOAD written during the pulse   Taken as at any other time. An arm and a
                                  start pull the pin low for 64 cycles from
                                  the later start. Any other write lets the
                                  pulse run to its end.
Flash register access during the  Served as usual. The card does not block
pulse                             it, but on hardware the device is already
                                  configuring, so the host starts nothing
                                  after the start write.
``clk50`` reset during the pulse  The pin is released at once and the arm is
                                  cleared.
================================  ============================================

The bus serves one access at a time, so two RELOAD writes, or a RELOAD write
and any other access, never meet inside the card. A start is judged on the
arm and the flash master's state in the cycle that decodes it.

The card testbench checks the bus outcomes above during traffic in its bus
case, with a slow host, with the strobe held low for 4 µs after each
acknowledge, and with blocks of accesses that leave out the address phase.
Its spy case reads a spy word while the word's frame is being captured, and
its flash case checks the flash rows while traffic runs. The reload case
checks the RELOAD outcomes at power-up, and the rxmove case writes
RX_DELAY while the card is synchronized. The update case checks, while
traffic runs, a RELOAD start during an erase and during a read, the start
taken once the erase has ended, and the refused programs across a sector
boundary.

The cases below are read from the RTL, and no card testbench case runs them
yet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Decode table, weight, shift, cut or class written while ``run`` is
       clear and events pass
     - Taken at once. The data path scores every event whatever ``run``
       says, so the events in the pipeline during a load use old and new
       values, tower by tower, and are sent without a flag. The host loads
       these values before the card is synchronized or discards the events
       of the load.
   * - DEEP_START written while ``run`` is set
     - Taken without a bus error, because ``run`` does not lock it. Towers
       decoded around the write use either value.
   * - TTC_PHASE written while accepts or commands arrive
     - Taken in the next cycle. The crossing of the change can be sampled
       twice or not at all, which doubles or loses an accept and misframes a
       command in progress. A misframed command with bad parity is counted in
       CMD_ERRORS and ignored.
   * - L1_LATENCY or LANE_MASK written while running
     - L1_LATENCY applies to accepts sampled from the second cycle after the
       write. LANE_MASK applies to the data error of events whose frames end
       after it, and to the payload from the second cycle after it, so the
       event being read at the write can take part of a lane's payload as 0.
       Which event is the first is free.
   * - CORE_CTRL accept enable cleared while records wait
     - Queued records are still sent. Later accepts are neither taken nor
       counted in ACCEPT_COUNT.
   * - SPY_START or PLAYBACK_START while a capture or playback runs
     - The new command takes over at once and SPY_STATUS bit 2 clears. A
       running capture completes the frame it is writing. A running playback
       stops within its frame, whose remaining nibbles are live data.
   * - SPY_CTRL written while a capture or playback runs
     - Taken at once. A frame count below the frames already taken lets the
       run go on until its 7-bit count wraps, and frame ``f`` is written to
       frame ``f`` modulo 64 of the memory. The host writes SPY_CTRL only
       while SPY_STATUS bits 0 and 1 are clear.
   * - Spy or playback word written while a capture runs
     - The host write reads the memory word that holds both halves and writes
       it back, so a capture of that word in between is lost. The host
       writes only while SPY_STATUS bits 0 and 1 are clear.
   * - Ensemble block read across a bank swap
     - Each word comes from the bank that is active (or shadow) when its
       access reaches the scorer, so a block read across a swap mixes banks.
       The host reads CORE_STATUS bit 3 before and after the block.
   * - Core access cut by a clock or lock loss
     - Bus error. A register write may have been done, and an ensemble word
       may have reached only some of the six copies. MEM_ADDR does not
       advance, so the host repeats the access once GLOBAL_STATUS bit 0 is
       set again.
   * - Soft reset (GLOBAL_CTRL bit 0) and other activity
     - The bus carries one access at a time, so the soft reset meets no other
       access. A flash operation and the eye engines run on in ``clk50``.
       Every lane loses its alignment, so a running scan ends as below and
       every automatic lane is scanned again once it aligns.
   * - LANE_RESET or a core reset for a lane under scan
     - The scan ends at its next probe. The lane returns to waiting (state 0)
       from where the scan left its delay, is parked at its search tap at the
       next visit and is scanned again once it aligns. EYE_STATUS keeps the
       centre and width of the last completed scan.
   * - Bank-swap command while the core is in reset
     - Not received. An armed swap stays armed for the next command.
   * - GLOBAL_STATUS bit 4 cleared in the cycle in which a loss is seen
     - The bit stays set.
   * - RELOAD pulse while a flash operation runs
     - The pulse restarts the configuration at once and cuts the command. An
       erase or program that the flash has started runs on, so the device
       can fail to read the primary image and load the fallback. The host
       reloads only with FLASH_STATUS bit 0 clear and the flash idle
       (READ_STATUS, status byte bit 0 clear).

Resets
------

=================  =====================================  ====================
Reset              Clears                                 Keeps
=================  =====================================  ====================
``rst_n`` or       every register to its reset value,     memory contents
power-up           every unit
Core reset (soft   pipelines, lane states, crossing       configuration
reset bit, or a    counter and synchronization, accept    registers, tables,
bunch-clock loss)  buffer, derandomizer, spy state        both ensemble banks,
                                                          the active bank and
                                                          an armed swap
Lane reset         that lane's alignment and lock, its    every other lane
(LANE_RESET)       skew-buffer tags
=================  =====================================  ====================

A ``clk50`` reset also returns every lane to automatic mode with its delay at
tap 0, from where the card parks it at tap 64 and scans it. A core reset or a
lane reset drops the lanes' alignment, so each lane in automatic mode is
scanned again once it aligns. Manual lanes keep their taps through both.

No port accepts a transfer while the logic behind it is in reset: core
accesses end with a bus error, the lanes' frames are not read, accepts are
not taken, output lanes are driven low, and ``busy`` is asserted until the
core is ready again. The active ensemble bank and an armed swap belong to
the configuration and survive a core reset. RELOAD is a ``clk50`` register,
so a core reset neither clears its arm nor ends its pulse.

``rst50`` ends at the third ``clk50`` edge after ``rst_n`` rises. An access
is served only when its address phase is taken after that, which needs
``bus_ale`` high at two successive ``clk50`` edges, the fourth and fifth after
``rst_n`` rises or later, and when its strobe falls five or more cycles after
``rst_n`` rises. Any other access ends with a bus error and is not served.
An address phase that began during the reset is taken only if ``bus_ale`` is
still high at the fourth and fifth edges.

The time from the release of each reset to core ready, to every lane
locked and to the first output frame without an error flag is derived, as a
maximum, in the specification, section "Resets and recovery".

The resets case of the card testbench applies each reset alone in
mid-traffic, with a bus access in the first ``clk50`` cycle after it ends,
times its recovery at the pins against those maxima, and compares the
results with the model again once the card has resynchronized.

Register reset values and access
--------------------------------

The specification's register table gives the access of each register, and
the reset values of DELAY_TAP, EYE_STATUS and EYE_CTRL. The others read as
below after a ``clk50`` reset, in the RTL of release 1.0. CORE_CTRL is left
to the specification.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Register
     - Value
     - Also cleared by
   * - GLOBAL_CTRL, GLOBAL_STATUS bit 4
     - 0
     - none
   * - CLOCK_COUNT
     - 0 until the first count window ends. The first window after a
       ``clk50`` reset can count up to 3 edges fewer, because the toggle
       synchronizer starts with it
     - none
   * - FLASH_CTRL, FLASH_STATUS, FLASH_ADDR_LO, FLASH_ADDR_HI, FLASH_COUNT, FLASH_BUF_ADDR
     - 0
     - none
   * - TTC_PHASE, RX_DELAY, L1_LATENCY, LANE_MASK_LO, LANE_MASK_HI
     - 0
     - none (configuration, kept through a core reset)
   * - DEEP_START
     - 1
     - none (configuration)
   * - RATIO_CUT, TCLASS_LO, TCLASS_HI, CAND_CUT, WEIGHT, SHIFT
     - 0
     - none (configuration)
   * - MEM_SELECT, MEM_ADDR, MEM_ADDR_HI, MEM_COPY, SPY_CTRL
     - 0
     - none (configuration)
   * - CORE_STATUS bits 0, 1 and 5, SPY_STATUS, DERAND_STATUS
     - 0
     - core reset
   * - CORE_STATUS bits 2, 3 and 4
     - 0
     - none (bank control, kept through a core reset)
   * - TRUNC_COUNT, BC0_ERRORS, CMD_ERRORS, LANE_ERRORS
     - 0
     - core reset
   * - ACCEPT_COUNT
     - 0
     - core reset, EC0

The page buffer behind FLASH_BUF_DATA and the memories behind MEM_DATA keep
their contents through every reset. BC0_ERRORS, CMD_ERRORS and LANE_ERRORS
stop at 0xFFFF, and TRUNC_COUNT and ACCEPT_COUNT (the low 16 bits of the
accept number) wrap. The access column leaves these outcomes to be stated:

* A write to a read-only register and any access to an address that the
  table does not list end in a bus error.
* GLOBAL_STATUS takes writes: a 1 in bit 4 clears the loss flag, and the
  other bits are ignored.
* LANE_RESET_LO, LANE_RESET_HI and BANK_CTRL read as 0.
* WEIGHT reads back sign-extended to 16 bits. SPY_CTRL bit 7 is not stored
  and reads 0.
* A MEM_DATA access ends in a bus error while MEM_ADDR_HI is not 0, and
  MEM_ADDR carries into MEM_ADDR_HI when it passes 0xFFFF.
* TTC_PHASE 3 is stored and stops all sampling of the timing line, so no
  accept and no command is taken. DEEP_START 0 counts all four depths as
  deep.

Bring-up and field update
-------------------------

From power-up to scoring, the host writes the registers below in order. The
card scores every event once it is synchronized and its lanes are locked,
whatever ``run`` says. ``run`` only locks the decode configuration against
writes, and events scored before the first bank swap use bank 0, which is
empty after configuration.

1. Wait until GLOBAL_STATUS (0x0003) reads 0x000F (core ready, both PLLs
   locked, bunch clock present). ID (0x0000) reads 0xD17A and VERSION
   (0x0001) 0x0101 (0x0100 in release 1.0). With VERSION bit 15 set the
   fallback image runs, and the host goes to the field update below.
2. Write the installation: TTC_PHASE (0x0103), RX_DELAY (0x0104),
   L1_LATENCY (0x0105) inside the range of the specification, and
   LANE_MASK_LO and LANE_MASK_HI (0x0106, 0x0107) with a 1 for every lane
   that is not fitted.
3. With CORE_CTRL (0x0100) at 0, write DEEP_START (0x0110), RATIO_CUT
   (0x0111), TCLASS_LO and TCLASS_HI (0x0112, 0x0113), CAND_CUT (0x0114),
   the 12 weights (0x0118 to 0x0123) and the 12 shifts (0x0124 to 0x012F).
4. Load the decode tables: MEM_SELECT (0x0140) = 0, MEM_ADDR (0x0141) = 0,
   MEM_ADDR_HI (0x0142) = 0, then one address phase on MEM_DATA (0x0143)
   and 18,432 data phases (288 tables of 64 words).
5. Load the shadow bank: MEM_SELECT = 1, MEM_ADDR = 0, then 1,028 data
   phases on MEM_DATA (16 trees of 64 words, then the tree count at word
   1024 and SCORE2_TREES, RANK_KEY and SCORE2_SHIFT at words 1025 to 1027,
   in that order). A loader for release 1.0 stops after the tree count,
   which leaves the three at 0. Read it back from each copy with MEM_COPY (0x0144) = 0 to 5 and
   MEM_ADDR = 0 before each block.
6. Write GLOBAL_CTRL (0x0002) = 1 and then 0. The soft reset keeps the
   configuration and makes the card synchronize again, so that no event
   scored during the loads above is sent as synchronized. RX_DELAY itself
   needs no reset (see "When requests meet").
7. Wait for GLOBAL_STATUS bit 0, then for CORE_STATUS (0x0101) bit 0 at the
   next BC0. Each fitted lane then reads state 2 in EYE_STATUS (0x01A0 +
   lane) and is set in LANE_LOCK_LO and LANE_LOCK_HI (0x0108, 0x0109)
   within about 2 ms. Lanes that were dark through the configuration wait at
   search tap 32 or 96, and a lane there can need two scans.
8. Write BANK_CTRL (0x0130) = 1, so that CORE_STATUS bit 2 reads 1, and
   have the timing system send BANK_SWAP. CORE_STATUS then reads bit 3 set
   and bit 2 clear.
9. Write GLOBAL_STATUS = 0x0010 to clear any earlier loss, and CORE_CTRL =
   0x0003 (``run`` and accept enable). Accepts are taken from here on.

A field update writes the primary image into the flash in the order of the
specification ("Updating the primary image") and then reloads the card.
``tools/flash_update.py`` writes the accesses for a packed bitstream into a
sequence file (``make flash-update IMAGE=file.bit``, optionally with
``FLASH_ID`` set to the flash's JEDEC ID and ``SEQUENCE`` to the file), and
the host plays its lines in order. Numbers are hexadecimal with four digits.

========================  =================================  ==================================
Line                      Access                             Passes when
========================  =================================  ==================================
``write ADDR DATA``       DATA written to ADDR               acknowledged without a bus error
``read ADDR MASK VALUE``  one read of ADDR                   acknowledged without a bus error,
                                                             and the data ANDed with MASK
                                                             equals VALUE
``poll ADDR MASK VALUE``  reads of ADDR until one passes     as ``read``, within the host's
                                                             limit
``# text``                none                               always
========================  =================================  ==================================

The host stops at the first line that fails and reports it. A poll
needs a limit of more than 5.4 s, the master's own time-out, after which
FLASH_STATUS bit 0 clears with bit 2 set. The flash master serves one
operation at a time, and each operation below is the write to FLASH_CTRL
(0x0010), a poll of FLASH_STATUS (0x0011) until bit 0 is clear and a read
that bits 1 and 2 are clear.

1. ID (0x0000) reads 0xD17A. READ_ID (FLASH_CTRL = 1), then FLASH_BUF_ADDR
   (0x0015) = 0 and two reads of FLASH_BUF_DATA (0x0016) give the three ID
   bytes, which are compared only when the script is given ``--flash-id``.
2. For every sector from 0x40 up to the last of the new image:
   FLASH_ADDR_LO (0x0012) = 0, FLASH_ADDR_HI (0x0013) = sector,
   FLASH_COUNT (0x0014) = 0, ERASE (FLASH_CTRL = 4).
3. For every page of the image, the page at 0x400000 last: FLASH_BUF_ADDR
   = 0, 128 writes of FLASH_BUF_DATA (byte ``2w`` in bits 7:0, byte
   ``2w+1`` in bits 15:8), FLASH_ADDR_LO and FLASH_ADDR_HI = page address,
   FLASH_COUNT = 0xFF, PROGRAM (FLASH_CTRL = 5). The last page is filled
   with 0xFF.
4. For every page from 0x400000 up: the page address, FLASH_COUNT = 0xFF,
   READ (FLASH_CTRL = 6), then FLASH_BUF_ADDR = 0 and 128 reads of
   FLASH_BUF_DATA, each compared with the page.
5. READ_STATUS (FLASH_CTRL = 2), then FLASH_STATUS bit 8 (the flash's busy
   bit) must read 0. Every PROGRAM has already waited for the flash, so one
   read suffices.
6. RELOAD (0x0006) = 0xA5C3, then RELOAD = 0x3C5A, the next line, well
   within the 4096 ``clk50`` cycles (81.9 µs) of the arm. ``reload_n`` pulls
   PROGRAMN low for 64 ``clk50`` cycles (1.28 µs), and the device loads its
   image from the flash again. The device starts to configure during the
   pulse, so on the card this last write may end without an acknowledge,
   and the host takes its time-out there as the reload. In simulation the
   acknowledge comes.
7. Wait for GLOBAL_STATUS = 0x000F and read VERSION. 0x0101 (0x0100 for
   release 1.0) shows that the new primary image runs, and bring-up continues at step 2 above. With bit
   15 set the primary did not load and the fallback runs, so the update is
   repeated.

For a small bitstream of 845 bytes (four pages, one sector) the file holds
1,112 lines. It begins as follows, with the ID compared::

    # flash update of update.bit, 845 bytes, 4 pages, sectors 0x40 to 0x40
    # written by tools/flash_update.py, format: write ADDR DATA, read ADDR MASK VALUE, poll ADDR MASK VALUE
    # card and flash answer
    read 0000 ffff d17a
    write 0010 0001
    poll 0011 0001 0000
    read 0011 0006 0000
    write 0015 0000
    read 0016 ffff a55a
    read 0016 00ff 0018
    # erase sector 0x40
    write 0012 0000
    write 0013 0040
    write 0014 0000
    write 0010 0004
    poll 0011 0001 0000
    read 0011 0006 0000

and ends with the status check and the reload::

    write 0010 0002
    poll 0011 0001 0000
    read 0011 0006 0000
    read 0011 0100 0000
    write 0006 a5c3
    write 0006 3c5a

The same two RELOAD writes reload a card without an update, in either
image.
