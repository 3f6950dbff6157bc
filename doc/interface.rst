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
============== ===== ========= ===================================== =====

The balls are in ``constraints/avocado.lpf`` and are checked against the
device database by ``tools/pincheck.py``.

Lanes
-----

Every input lane carries one 72-bit frame per event of this card, back to
back, at 480 Mb/s. Event ``n`` of the orbit is the card's crossing
``b = slot + 6n``. The reference arrival of event ``n`` is the cycle in which
the last input word (nibble 17) of its frames is at the pins for the latest
lane that can still be read, ``RX_DELAY`` cycles after the first cycle of
crossing ``b``. A lane may arrive up to 24 cycles before the reference
arrival. The host sets ``RX_DELAY`` once for the installation, to the latest
arrival of any lane.

The first output word (nibble 0) of the output and readout frames of event
``n`` is at the pins exactly 36 cycles after its reference arrival. Output
frames run back to back, one per event, whether or not the card is
synchronized. While the core is in reset, every output lane is driven low.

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
     - sampled 40 ns after the edge at the earliest
   * - ``bus_rnw`` and write data valid before ``bus_stb_n`` falls
     - at least 0 ns
     - sampled 40 ns after ``bus_stb_n`` at the earliest
   * - write data held
     - until ``bus_ack_n`` falls
     - handshake
   * - read data valid before ``bus_ack_n`` falls
     - at least 20 ns
     - one ``clk50`` cycle
   * - host drives ``bus_ad`` again after ``bus_ack_n`` rises
     - at least 0 ns
     - the card releases ``bus_ad`` no later than ``bus_ack_n``
   * - board skew between bus lines
     - at most 5 ns
     - assumed

A local register (below 0x0100) answers within 5 ``clk50`` cycles of the
synchronized strobe. A core register or memory word answers within the
handshake time, about 10 ``clk50`` cycles, plus up to 40 core cycles for a
memory that must wait for a free port. An access with no answer after 256
``clk50`` cycles ends with a bus error.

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
Bank-swap command with nothing    Ignored and counted. The active bank stays.
armed
Active bank read while running    Allowed. The read waits for a free port
                                  cycle, at most one event.
Spy word read while it is being   The order is free: the host gets the old or
captured                          the new word. The host reads after
                                  SPY_STATUS shows done.
Playback word written while it    The order is free. The host writes the
is being played                   memory only while playback is idle.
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
Any core access while the core    Bus error, ``bus_err_n`` with ``bus_ack_n``.
is in reset or not ready
================================  ============================================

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

No port accepts a transfer while the logic behind it is in reset: core
accesses end with a bus error, the lanes' frames are not read, accepts are
not taken, output lanes are driven low, and ``busy`` is asserted until the
core is ready again. The active ensemble bank and an armed swap belong to
the configuration and survive a core reset.
