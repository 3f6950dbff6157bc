Clock and reset plan
====================

Every clock of the core comes from the 40 MHz bunch clock. The left PLL
multiplies it to 480 MHz in its VCO and gives the 120 MHz core clock, the
240 MHz clock of the output serializers and the left edge clock, all with a
fixed phase to the bunch clock. The right PLL, fed from the left PLL's 40 MHz
output, gives the right edge clock. The 50 MHz local oscillator runs the
register bus, the flash master, the eye-centring engines and the clock
monitor, which sequences every reset and keeps running when the bunch clock
is lost. Both images use the same clocks and resets, except that the fallback
image has no ``clk240`` and no output serializers.

Clock sources
-------------

==================  =====  ========  ====================  ===================
Source              Ball   Standard  Frequency             Enters
==================  =====  ========  ====================  ===================
bunch clock         P3     LVDS      40 MHz                dedicated input of
``clk40_p``                                                the left PLL
local oscillator    B11    LVCMOS33  50 MHz                primary clock input
``clk50``                                                  of bank 0
==================  =====  ========  ====================  ===================

The bunch clock also clocks one toggle flop (``clk40_toggle``) ahead of the
PLL, so that the monitor sees the clock return while the PLLs are held in
reset. The tolerances of both sources are given in the specification,
section "Clocks", and the jitter that the PLL accepts in the interface
document, section "Clock inputs".

PLL settings
------------

The settings are those of ``rtl/clock_gen.v``. Every output has its coarse
phase at the divider less one and its fine phase at 0, which is no phase
shift, and ``tools/hold_check.py`` fails on a routed design in which a PLL
output that clocks registers is shifted.

=============  ==========================================  ==================
Setting        Left PLL (``pll_left``, site EHXPLL_LL)     Right PLL
                                                           (``pll_right``,
                                                           site EHXPLL_LR)
=============  ==========================================  ==================
input          ``clk40_p``, 40 MHz                         ``clk40_pll``,
                                                           40 MHz
input divider  1                                           1
feedback       CLKOS3 through the routing, divider 1       internal (CLKOP),
                                                           divider 6
VCO            40 MHz x 12 = 480 MHz                       40 MHz x 6 x 2 =
                                                           480 MHz
CLKOP          divider 4, 120 MHz, ``clk120``              divider 2,
                                                           240 MHz, right
                                                           edge clock
CLKOS          divider 2, 240 MHz, left edge clock         off
CLKOS2         divider 2, 240 MHz, ``clk240``              off
CLKOS3         divider 12, 40 MHz, ``clk40_pll``           off
loop filter    ICP_CURRENT 12, LPF_RESISTOR 8              as left
reset          ``pll_rst`` from the monitor                ``pll_rst``
=============  ==========================================  ==================

Because the left PLL's feedback is its own 40 MHz output, that output is in
phase with the bunch clock at the PLL's input, and ``clk120`` and ``clk240``
keep one phase to it after every relock. The crossing phase is read from
``clk40_pll``: a toggle on it is sampled in ``clk120``, and ``bx_sync`` marks
cycle 0 of every crossing. The right PLL uses internal feedback, so its edge
clock has a fixed but unknown phase to the left one. That does no harm,
because each lane is centred by its own delay and each side has its own
phase-compensation buffer.

Edge clocks and gearing
~~~~~~~~~~~~~~~~~~~~~~~

Each side has an ECLKSYNCB (ECLKSYNC0 of bank 6 on the left, of bank 3 on
the right) that can stop its edge clock, and a CLKDIVF (CLKDIV0, divide by 2)
that gives the side's 120 MHz divided clock ``sclk``. The edge clock reaches
the IDDRX2F of both banks of its side through the edge clock buffers. Every
lane passes a DELAYF and an IDDRX2F, which gives one nibble per ``sclk``
cycle, and a four-entry buffer carries the nibbles into ``clk120``. The
gearing start-up stops the edge clock while the divider is reset, because a
divider released with its clock running starts at an unknown edge.

Clock domains
-------------

=================  ========  ==================================================
Domain             MHz       What runs in it
=================  ========  ==================================================
``clk120``         120       receivers from the phase buffer on (alignment,
                             frame check, lock, skew buffers), timing line,
                             event frame, payload path with spy and playback,
                             tower decode, window summers, scorers, overlap
                             removal and ranking, output framing, accept path
                             and readout, core registers, probe counting of the
                             eye scans, serializer load phase
``clk240``         240       output serializer registers and ODDRX1F
``eclk_left``,     240       IDDRX2F high-speed side, 480 Mb/s
``eclk_right``
``sclk_left``,     120       IDDRX2F outputs and the write side of the phase
``sclk_right``               buffers
``clk40_pll``      40        crossing-phase toggle, through a DCCA
bunch clock pin    40        monitor toggle ``clk40_toggle``
``clk50``          50        register bus and local registers, DELAY_TAP and
                             eye registers, flash master, clock monitor and
                             reset sequencer, eye-centring engines and DELAYF
                             controls, gearing start-up
=================  ========  ==================================================

``clk120``, ``clk240``, ``clk50``, both ``sclk`` and the buffered ``clk40_pll``
run on global clocks (six DCCA in the card, five in the fallback image).

Constraints and clock uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bunch clock may run up to 40.084 MHz (the specification, "Tolerance and
jitter"), so the constraints ask for exactly that on ``clk40_p``. nextpnr
derives every PLL output from it, so ``clk120`` and ``sclk`` are timed at
120.25 MHz (8.316 ns) and ``clk240`` and the edge clocks at 240.5 MHz
(4.158 ns). The crossing bounds, the hold check and the pad-delay check use
the same periods. The oscillator is constrained at its 50 MHz nominal,
because every ``clk50`` path has several nanoseconds of slack and the
oscillator's own tolerance (100 ppm) moves its period by 2 ps.

nextpnr models neither the PLL's output jitter nor the skew between the
spines of one global clock, so a routed slack must cover both. We take the
figures below, none of which comes from a document at hand.

==============================  ========  ===================================
Uncertainty on ``clk120``        ns        Source
==============================  ========  ===================================
PLL output period jitter         0.15      assumed, from memory of the device
                                           family's data sheet, for outputs
                                           of 100 MHz and above
spine skew between launch and    0.15      assumed. The hold check leaves it
capture of one global clock                out too, so the same figure is the
                                           least hold slack that covers it
total                            0.30
==============================  ========  ===================================

A seed whose ``clk120`` slack at 120.25 MHz is 0.30 ns or more therefore
closes with the uncertainty covered. A seed with less meets the constraint
but leaves part of the uncertainty to chance. The aim for a release is the
covered slack on the committed seed.

Resets
------

A ``clk50`` reset comes from the ``rst_n`` pin or from power-up, and clears
every register of the card. All other resets are derived from it by the clock
monitor, which releases them in a fixed order once the bunch clock is there,
and asserts them again when the clock is lost or the host sets the soft
reset bit. Every reset is asserted at once, without waiting for a clock edge,
because the clock it belongs to may have stopped, and is released through a
synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 22 26 34

   * - Reset
     - Source
     - Synchronizer
     - What it resets
   * - ``rst50``
     - ``rst_n`` pin, or the power-on count (256 ``clk50`` cycles)
     - ``sync_reset`` in ``clk50``, released on the third edge
     - register bus and local registers (DELAY_TAP, EYE_CTRL), flash master, clock monitor, eye engines, gearing start-up
   * - configuration reset (``cfg_rst``, ``config_rst``)
     - ``rst50``
     - ``sync_reset`` in ``clk120`` (two copies)
     - configuration registers of ``core_regs``, active bank and armed swap
   * - ``pll_rst``
     - monitor, held for 64 ``clk50`` cycles
     - none, a ``clk50`` register
     - both PLLs
   * - gearing start-up (``phy_start``)
     - monitor, after PLL lock and a good clock count
     - PLL lock through two flops in ``clk50``, IDDRX2F reset into ``sclk`` through two flops
     - ECLKSYNCB stop, CLKDIVF reset, IDDRX2F reset, in steps of 16 ``clk50`` cycles, and the phase-buffer write pointers
   * - core reset (``core_hold`` to ``core_rst``)
     - monitor: start-up, soft reset, clock loss
     - ``sync_reset`` in ``clk120``, then ``reset_tree``, two registers per copy (23 copies, 10 in the fallback)
     - every ``clk120`` unit through its own copy: receivers' read side, core register handshake and command pulses, timing line, event frame, lanes, payload path, decode, summers, scorers, ranking, output framing, accept path
   * - serializer reset
     - ``core_hold``
     - ``sync_reset`` in ``clk240`` and one register per lane
     - ODDRX1F of the six output lanes, driven low
   * - lane reset
     - LANE_RESET write, one ``clk120`` cycle
     - none, a ``clk120`` pulse
     - one lane's alignment, lock and skew-buffer tags

What each reset keeps, and what the ports do while it is asserted, is
stated in the interface document, section "Resets". The recovery times are
given in the specification.

Release order
~~~~~~~~~~~~~

The monitor (``clock_monitor``) steps through these states at power-up,
after ``rst_n``, and after every loss of the bunch clock:

1. ``rst50`` is released. The configuration reset follows once ``clk120``
   runs, so the configuration registers read their reset values until then.
2. The PLLs are held in reset for 64 ``clk50`` cycles and released.
3. The monitor waits for a whole count window (4096 ``clk50`` cycles) with
   the PLLs running, then for a window whose count lies between 3072 and 3481
   bunch-clock edges with both PLLs locked. After 2^16 cycles without that
   it holds the PLLs in reset again and returns to step 2 once a window
   counts right, or after 2^17 cycles.
4. ``phy_start`` starts the gearing of both sides: edge clock stopped,
   divider reset and released, edge clock started, IDDRX2F released, each
   step 16 ``clk50`` cycles long.
5. With both sides ready, ``core_hold`` falls. The core reset is released
   three ``clk120`` edges later and each unit's copy two edges after that,
   all copies in the same cycle.
6. The core is seen out of reset in ``clk120``, and ``core_ready`` (GLOBAL_STATUS
   bit 0) rises at least 8 ``clk50`` cycles later. Core accesses are served
   from then on, and ``busy`` follows the derandomizer.

A soft reset (GLOBAL_CTRL bit 0) repeats steps 5 and 6 only. A clock loss or
a lock loss while running sets GLOBAL_STATUS bit 4, asserts the core and
serializer resets, and returns to step 2. The eye engines and the flash
master run on ``rst50`` alone, so neither a soft reset nor a clock loss stops
a flash operation.

Clock crossings
---------------

Every crossing, its synchronizer and the bound on its routed delay are listed
once, in the specification, section "Clock crossings", which
``tools/crossings.py`` checks on every routed seed. The table below names
where each one sits in the RTL.

===========================  =================================================
Crossing                     RTL
===========================  =================================================
``sclk`` to ``clk120``       ``rx_phy``: ``entries``, ``wr_ptr`` and
                             ``rd_ptr``, start seen through ``running_sync``
``clk120`` to ``clk240``     ``tx_phy``: ``nibble``, ``toggle120`` into
                             ``phase_0``
``clk40_pll`` to ``clk120``  ``clock_gen``: ``toggle40`` into ``sample_0``
``clk50`` to ``clk120``      ``core_regs``: ``u_req_sync``, address and data
                             held by ``regbus``. ``eye_scan``: ``req_sync``
``clk120`` to ``clk50``      ``regbus``: ``u_ack_sync``. ``clock_monitor``:
                             ``u_alive_sync``. ``eye_scan``: pass and fail
                             acknowledges, aligned flags
``clk50`` to ``sclk``        ``rx_phy``: ``iddr_rst`` into ``rst_sclk``
bunch clock to ``clk50``     ``clock_monitor``: ``u_toggle_sync``
PLL lock to ``clk50``        ``clock_monitor``: ``u_left_sync``,
                             ``u_right_sync``. ``rx_phy``: ``lock_sync``
reset to ``clk120``          ``clock_monitor``: ``u_core_rst``.
                             ``core_regs``: ``u_cfg_rst``. ``avocado_top``:
                             ``u_config_rst``
``clk50`` to ``clk240``      ``tx_phy``: ``u_serializer_rst`` and ``lane_rst``
pins to ``clk50``            ``regbus``: one ``sync_bit`` per bus and address
                             pin
pins to ``clk120``           ``bx_frame``: ``sync_bit`` per geographic
                             address pin. ``ttc_rx``: ``l1a_pin`` and
                             ``cmd_pin``, input flops without a synchronizer,
                             timed against the bunch clock (interface
                             document, "Timing line")
``flash_miso`` to ``clk50``  ``flash_spi``: sampled one SCK period after
                             launch
===========================  =================================================
