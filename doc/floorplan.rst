Floorplan
=========

The card is placed by nextpnr's static placer without placement regions.
Each unit finds its own place from its connections to the pins, the block
RAM and multiplier columns and the units it talks to, so the picture
changes from seed to seed, while the pins, the clock sites and the DSP and
block RAM rows stay fixed. This document describes the committed seed 4 of
the release 1.1 image, commit 07fcd34, in its release run
(``runs/2026-12-26-release-1.1-seed4``), whose placement picture is
``runs/2026-12-26-release-1.1-seed4/placement_seed4.png``. Coordinates are nextpnr
tiles, X from 0 at the left edge to 126 and Y from 0 at the top edge to 95.

Fixed sites
-----------

============================  ===============================================
Resource                      Sites
============================  ===============================================
left lanes, bunch clock,      left edge (banks 6 and 7), X 0 to 4
output and readout lanes
right lanes                   right edge (banks 2 and 3), X 122 to 126
register bus, timing line,    top edge (banks 0 and 1)
lights, reload
configuration flash           bottom edge (bank 8)
PLLs                          EHXPLL_LL (left PLL) and EHXPLL_LR (right PLL)
multipliers (MULT18X18D)      DSP rows; the committed seed uses those at
                              Y 10, 34 and 58
block RAM (DP16KD)            rows Y 22, 46, 70 and 82
============================  ===============================================

The pin and bank plan is in ``doc/pins.rst``, the clock plan in
``doc/clocks.rst``.

Units
-----

The data flows once across the die. The 32 lanes enter at the left and
right edges, where each side's delays and gearing sit in the I/O cells of
its edge and its phase buffers beside them (the right side's cells lie
within X 113 to 124; the eye-scan engines of both sides run in ``clk50`` and
are spread by the placer, which widens the left side's span in the table).
Both sides' nibbles meet in the link receivers, which the placer lays in a
band along the bottom of the die (Y 64 to 93), with the payload path
(centre 78,66) above its middle. The tower decode (82,49) and the window
summer (99,54) take the right half of the middle, and the decode's 78
multipliers sit in the DSP rows at Y 10, 34 and 58.

The six scorers fill the rest of the die, each beside the block RAM rows
that hold its 16 trees: scorers 4, 5 and 2 side by side in the lower half
from the left to the middle (rows 70 and 82), scorer 0 on the left of the
upper half and scorers 1 and 3 along the top from the middle to the right
(rows 22 and 46). Their six result streams meet overlap removal and
ranking in the top left (``u_rank``, X 9 to 56, Y 4 to 36), which hands the
eight ranked candidates to the output framing (14,16) in the top left
corner, beside the output lanes on the left edge. The accept buffer and
readout (37,37) sit below the ranking, the register bus (113,39) and the
monitor (110,33) below the top right banks, and the timing line (91,41),
the frame counter (77,43) and the core registers (90,52) in the middle
right, where every unit's memory port can reach them.

The table gives each unit's cell count, the span that holds 90% of its
cells, its centre, and the block RAM and multiplier rows that it uses. It is
written by ``tools/floorplan_table.py`` from the routed design of seed 4::

    unit               cells   x (90%)   y (90%)    centre  EBR rows (count)       multiplier rows (count)
    u_summer           12080    75-120     27-89     99,54  -                      -
    u_rank             10400      9-56      4-36     33,18  -                      -
    g_scorer[0]        10385      4-32     25-59     18,42  22,46 (16)             -
    g_scorer[3]        10254    63-122      3-29     96,14  22,46 (16)             -
    g_scorer[2]        10252     60-88     39-92     72,71  70,82 (16)             -
    g_scorer[1]        10251     44-97      2-27     73,13  22,46 (16)             -
    g_scorer[5]        10247     41-61     43-92     51,69  70,82 (16)             -
    g_scorer[4]        10246     17-40     54-91     29,72  70,82 (16)             -
    u_link              9651     3-123     64-93     62,78  -                      -
    u_decode            7237    44-106     20-71     82,49  46,70,82 (30)          10,34,58 (78)
    (top)               5632     8-121      9-90     73,47  -                      -
    u_accept            4505      3-75      7-52     37,37  22,46 (10)             -
    u_tx_frame          3320      2-42      2-41     14,16  -                      -
    u_payload           2335     67-90     40-76     78,66  70 (8)                 -
    u_rx_left           1906     2-122     42-89     71,54  -                      -
    u_core_regs         1393    51-105     39-73     90,52  -                      -
    u_rx_right          1245   113-124     48-88    120,61  -                      -
    u_regbus             990   102-124     13-48    113,39  46 (1)                 -
    u_frame              472     11-97     24-54     77,43  -                      -
    u_ttc                272     87-95     39-44     91,41  -                      -
    u_monitor            265    31-124      2-42    110,33  -                      -
    smaller units: $gbuf$u_rx_left, $gbuf$u_rx_right, u_bank, u_clocking, u_config_rst, u_reset_tree, u_tx_phy

Placement regions
-----------------

``make pnr`` places the card without regions, as in the release.
``make pnr FLOORPLAN=1`` adds the regions of ``flow/floorplan.py``, which
nextpnr applies before placement (``--pre-place``). They hold logic cells
only (LUTs, flip-flops and distributed RAM), so the block RAMs and
multipliers still go where the placer puts them.

nextpnr's packer joins cells that must share a slice into clusters: each
flip-flop with the LUT that feeds its D input, a carry chain with its
flip-flops, a distributed RAM with its write port. The static placer keeps
a constrained cell inside its region from its first iteration, and its
legaliser then places every cluster whole, trying random sites around it
with a growing radius until all its cells fit. It never gives up on a
cluster. A cluster with cells in two regions, or a region without room for
its cells, keeps it searching with no message, and that is what stopped
run 5 (``runs/2026-12-21-floorplan``). Its regions matched cells by name,
and Yosys names a cell after the net it drives, so a counter of the timing
line receiver had its carry cells named after lane 13 (left region) and one
flip-flop after lane 26 (right region).

``flow/floorplan.py`` therefore rebuilds the clusters from the packed
netlist and sends each cluster whole to the region that most of its named
cells belong to. It stops with an error when a region would fill more than
60% of its LUT, flip-flop or RAMW sites, so that a region that is too small
fails at once instead of stalling the placer. The flattened netlist keeps no
instance path on its cells, so the names are still what ties a cell to its
unit.

=========  ============  =================================  =====  =====================================
Region     Tiles         Contents                           LUTs   Reason
=========  ============  =================================  =====  =====================================
rx_left    X 2-28,       ``u_rx_left``, link groups 0       47%    each group's read control beside its
           Y 40-93       and 1                                     lanes, the eye scan beside the left
                                                                   delay taps
rx_right   X 97-124,     ``u_rx_right``, link groups 2      37%    the same on the right
           Y 40-93       and 3
tx_pins    X 2-10,       ``u_tx_phy``                       1%     serializer registers beside the
           Y 11-45                                                 output pins
frame      X 60-80,      ``u_frame``                        11%    the frame counter in one place,
           Y 59-69                                                 between the link sides and the
                                                                   payload path
=========  ============  =================================  =====  =====================================

The LUT column is the share of the region's LUT sites that its clusters
take. The scorers and overlap removal are left free. The scorers hold half
of the logic and sit beside the block RAM rows of their trees, and the
worst paths of overlap removal are logic depth rather than distance.

On run 13's netlist the regions legalise as fast as no regions, and the
placement estimate of the clk50 to left gearing clock crossing drops from
about 10 ns to about 4 ns (its bound is 8.33 ns). Their effect on clk120
after routing is recorded in ``runs/2026-12-21-floorplan``: with the
regions, routing did not finish on either seed within the 9,000 s that the
runs were given (13,381 and 27,564 overused wires left), so the release
places without them, and distance between units is
handled in the RTL: registers at the unit boundaries (decode to summer, the
frame counter's ``frame_last``) and a copy of a signal beside each of its
users (the event-number copies of the output lanes, the link read control
per group of lanes and its slot per lane, the frame counter's copies for the
link and the payload path). Such a copy is a register declared with keep,
and synthesis sets keep on its flip-flop as well, because a keep on the wire
alone let equal copies merge. Seeds that still miss are recorded in
``runs/`` with the path that limits them.

Constant drivers
----------------

nextpnr's packer sets most constant inputs in the cell's configuration: LUT
inputs, flip-flop clock enables, the data and control pins of block RAM, the
data pins of the multipliers and most carry inputs. The others, chiefly the
multipliers' clock enables, resets, SIGNED and SOURCE pins, flip-flop data
inputs and resets that cannot be folded, and carry inputs, it routes from one
ground LUT and one supply LUT for the whole die. The placer puts these two
anywhere, and in the congestion study of seed 3
(``runs/2026-12-21-congestion``) they sat at the left edge, so that each of
their sinks was an arc across the die, 29% of the arcs routed once the
router had stalled.

``make pnr`` therefore runs ``flow/local_constants.py`` before packing
(``--pre-pack``). It moves each constant sink that the packer would route to
a LUT of its own group, with an INIT of all zeros or all ones and no inputs:
one ground and one supply LUT per multiplier, and otherwise runs of up to 12
sinks in name order within one top-level instance (Yosys names a cell after
the net it drives, so neighbouring names are mostly one register or
counter). Each new LUT drives the value its sinks had, so the function is
unchanged, and the placer puts it beside its sinks. On the release netlist
of commit ef9f900 (``runs/2026-12-24-local-constants``),
the packer routed 2,208 ground and 871 supply sinks from the two shared
LUTs, 1,404 of them on the 78 multipliers (their resets, unused clocks and
clock enables, SIGNED and SOURCE pins); with the script it moves 1,914
ground and 871 supply inputs to 320 local LUTs, the shared nets keep no
sink, and the card takes 69,750 logic cells instead of 69,430. The fallback
image is placed without it. With it, all four seeds of the release run of
commit 4f06db8 routed in 4,770 to 5,892 s of router time
(``runs/2026-12-24-release-1.1-regbus-2``), where the same netlist without
it stalled on all four seeds for more than 15,800 s; that run was on
another machine, so the two runs do not separate the script's share.
