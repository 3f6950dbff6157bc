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
``fvalid``     1      the frame is synchronized to BC0
``bx``         12     current crossing
``bx_phase``   2      0 to 2, cycle within the crossing
=============  =====  =====================================================

In the cycle where ``fc == k``, ``link_rx`` presents nibble ``k`` of event
``fn`` from every lane (registered outputs). Downstream units carry their own
delayed copies of ``fc``, ``fn`` and valid strobes. Every unit has a fixed
latency, stated in its header comment and below, and no unit stalls.

Modules and latencies
---------------------

================  ========================================================
Module            Function
================  ========================================================
``clock_gen``     left and right EHXPLLL, crossing-phase detector
``rx_phy``        one side: ECLKSYNCB, CLKDIVF, 16 DELAYF and IDDRX2F,
                  16 phase-compensation buffers into ``clk120``
``lane_rx``       one lane: bit alignment, frame search, CRC, lock, loss,
                  skew buffer with valid tags
``link_rx``       32 ``lane_rx`` with shared event-frame read control
``payload_path``  de-whitening, spy capture and playback memories
``tower_decode``  row unpacking, 24 decode table memories, totals, ratio,
                  timing classes
``window_summer`` window sums for each completed window row, 6 summer
                  lanes with moments (12 MULT18X18D each) and binning
``scorer``        16 tree pipelines, leaf sum, bank control
``overlap_rank``  overlap removal, block winners, ranking
``tx_frame``      output payload, readout payload, whitening, CRC,
                  latency delay line
``tx_phy``        six ODDRX1F serializers in ``clk240``
``accept_path``   accept buffer, derandomizer, readout records, busy
``regbus``        register bus pins, ``clk50`` registers, core handshake
``core_regs``     core registers and the memory access port
``ttc_rx``        timing-line sampling and command decoding
``bx_frame``      crossing counter, BC0 checks, event frame
``clock_monitor`` bunch clock monitor, PLL and core reset sequencing
``avocado_top``   the card
================  ========================================================

Memory access port
------------------

``core_regs`` reaches every memory through one request port per owning unit.
A request is a one-cycle ``mem_req`` pulse with ``mem_we``, ``mem_addr``
(16 bits) and ``mem_wdata`` (16 bits) held until the unit answers with a
one-cycle ``mem_ack`` carrying ``mem_rdata`` and ``mem_err``. A unit answers
within 40 cycles. Only one request is outstanding at a time.
