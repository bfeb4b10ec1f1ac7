.. ===========================================================================
.. floorplan.rst  Floorplan, power grid and clocking of the block
.. ===========================================================================

====================================
Monowai-RCW floorplan and clocking
====================================

1 Design
========

The block is hardened flat as one level, ``rcw``. The data enters on the
north edge at the west end, passes the compressor and the reference master
under the west half of that edge, and runs east through the scalers and the
retile buffer to the display master under the east half. The nine SRAM
macros lie in one row along the south edge, with the line-context banks in
the west half and the retile banks in the east half, and the edge-context
macro stands on the west edge above the row. The north strip holds no macro,
because its 523 pins and the port registers behind them need the whole
width. The register ring, scan, clocks and resets enter on the south edge in
the channel at the centre of the macro row.

The floorplan is built by the flow's floorplan script, which finds every
macro and port by query. The sizes are derived in Monowai-RCW budgets,
section 4.

2 Outline
=========

The outline is a rectangle of 1.6:1 with the long edge north, as the
following table gives.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         303.264 x 189.540 um, 57,480.7 um2
Core margin                 2.16 um on every side, eight rows of 0.27 um
Core                        298.944 x 185.220 um, 55,370.4 um2
Site                        ``asap7sc7p5t``
Tracks                      the platform's ``make_tracks.tcl``
==========================  ==================================================

The floorplan stage sizes the die from the synthesized area of cells and
macros, for 53% utilization of the core at 1.6:1, with the height rounded
to whole rail pairs. The outline above was fixed at RTL freeze from the
synthesized netlist of 116,330 cells, whose cells and macros take
28,960.7 um2 at the floorplan, and the layout check holds every later
database to it. The two flops of the core reset synchronizer are fixed at
the middle of the north edge, because they gate every north-edge handshake
output, and the scan enable is buffered in bins of 10 um after placement.

3 Macros
========

The macro row sits flush with the south edge of the core. Each 256x128 bank
is 16.72 um wide and 84 um high, with all its pins on M4 along its west edge
in R0. The four line-context banks are all in R0, each with a channel 12 um
wide on its west side. Their read data, write data and masks go to the
scalers spread above the row, and two banks sharing one channel overflowed
M4 and M6 at global routing (run records grt-0, place-5 and place-6). The retile
banks, whose nets stay near the drain, are mirrored in pairs so that the
pins of two banks face one channel 12 um wide. A channel 24 um wide at the
centre of the core takes the south pins and the clock root. The row is laid from the centre channel
outwards, and each bank is snapped to the site grid away from the centre.
The following table lists the row from west to east.

=====  ========================  ===========  ============  ==================
Order  Instance                  Macro        Orientation   Pins face
=====  ========================  ===========  ============  ==================
1      line-context bank 0       256x128      R0            west
2      line-context bank 1       256x128      R0            west
3      line-context bank 2       256x128      R0            west
4      line-context bank 3       256x128      R0            west
5      retile bank 0             256x128      MY            east
6      retile bank 1             256x128      R0            west
7      retile bank 2             256x128      MY            east
8      retile bank 3             256x128      R0            west
=====  ========================  ===========  ============  ==================

A pin channel lies between banks 0 and 1 and between banks 2 and 3 of each
group, and the centre channel between line-context bank 3 and retile bank 0.
Banks 1 and 2 of each group stand back to back. The row is 205.8 um long and
leaves about 15 um of the core at each end. The line-context banks are found
under ``u_vscale`` and the retile banks under ``u_retile``, each ordered by
the bank index in its name.

The 256x34 edge-context macro (8.93 x 42 um) sits against the west edge of
the core directly above the row, mirrored (MY) so that its pins face east
towards the horizontal scaler. Every macro is fixed before placement.

A halo of 1.08 um keeps cells off every macro edge. A further soft blockage
3 um wide runs along the pin edge of every macro. It keeps global placement
out of that strip, so that the read data registers and the hold buffers on
the macro inputs can be legalized next to the pins. Each line-context
channel is covered whole by a soft blockage, because the placer otherwise
fills it with logic and the pins then cannot leave it (run record place-6).
Repair and legalization may still put cells there.

4 Pins
======

Every signal pin is on M5, 0.024 um wide and 0.4 um deep, on the die edge
and on an M5 track. The order of both edges is given in Monowai-RCW
interface, section 2. The placement of the pins is given in the following
table.

=====  =====  ========================================  =======================
Edge   Pins   Span                                      Pitch
=====  =====  ========================================  =======================
North  523    the core width, 315.36 um                 about 0.60 um
South  42     the centre channel less 2 um each side,   about 0.48 um
              20 um
=====  =====  ========================================  =======================

Clocks and resets are placed at the middle of the south group, at the centre
of the die.

5 Power grid
============

The grid runs from the M1 and M2 rails of the rows to the M9 straps, which
are the block's supply pins. The layers of the grid are given in the
following table.

=====  =========================  =========  =========  ========  ============
Layer  Use                        Width      Spacing    Pitch     Offset
=====  =========================  =========  =========  ========  ============
M1     rails, following rows      0.018 um              0.54 um   0
M2     rails, following rows      0.018 um              0.54 um   0
M5     straps                     0.12 um    0.072 um   5.4 um    0.3 um
M6     straps                     0.288 um   0.096 um   5.4 um    0.513 um
M8     straps                     1.6 um     9.2 um     21.6 um   2.5 um
M9     straps, supply pins        1.6 um     10.4 um    24 um     6 um
=====  =========================  =========  =========  ========  ============

Vias connect M1 to M2, M2 to M5, M5 to M6, M5 to M8 and M8 to M9. M6 and M8
run in the same direction, so M8 is reached from M5 through stacked vias.
The cuts of the M5 to M8 and M8 to M9 vias are spread to pitches of 0.078 um
and 0.114 um, because the stock via arrays above M6 break the cut spacing
rules of the deck. A stacked via from M5 to M8 needs a pad on M6, so an M8
strap must not lie over an M6 strap of the other net. The M8 pitch is four
M6 pitches and its offset puts both nets' M8 straps in the 4.7 um gap of
the M6 pattern. With the first pitch of 24 um, 336 of these vias were
refused as obstructed and four of the seven VDD straps on M8 reached no M5
strap, which route-3's sign-off run read as a static drop of 6.16%.

The supply pins of each macro are M4 bars across its width. A separate grid
over the macros places M5 straps 0.12 um wide at a pitch of 2.7 um, which
connect down to M4 and up to M6 and M8. Static drop is limited to 3% per
rail.

6 Routing layers
================

Signals are routed on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry
only power. Before the clock tree exists, clock wires are estimated with the
resistance and capacitance of M5, and signal wires with the platform's
estimates.

7 Clocks
========

The clock ``clk`` enters at the centre of the south edge, in the centre
channel of the macro row, which is the root of its tree. The tree is planned
as follows.

* The SRAM clock pins are leaves of the register tree, with no tree of their
  own, so that read data is launched and captured on balanced clocks.
* The datapath units (compressor, scalers and retile buffer) run on one gated
  clock from ``rcw_clock_gate``, which is enabled while a beat is waiting, a
  picture is in progress or the core is in reset. The input stage, both
  masters, the scoreboard and the configuration sets run on ``clk`` itself.
* Synthesis gives every other bank of four or more flops that share a load
  enable a clock gate of its own. Registers on port paths are left out and
  keep their enables as logic.
* Every register on a port path is ungated and sits on the balanced tree,
  within 30 ps of the mean clock arrival at every corner, because the port
  budgets count from that mean.

The ring clock ``ring_clk`` enters two pins east of ``clk`` and drives only
the ring node, the shadow set and the status snapshot. Its tree is small and
needs no balance with ``clk``, since the two clocks are asynchronous.

The tree is built in the clock tree stage as follows.

* Every gate with more than 48 register sinks, or whose sinks span more than
  40 um, is split by recursive bisection into copies, each placed at the
  centroid of its part. All gates are LVT.
* The tree builder runs on clustered sinks with LVT buffers (BUFx4 to
  BUFx12) and its own latency balance off,
  since that balance padded every branch to the deepest gated one (980 ps
  at SS in route-6). The datapath gate is then moved onto the port net, so
  that its subtree starts at the root.
* The builder's double-spacing rule stays on the upper nets of the trees
  from ``clk``, ``ring_clk`` and the datapath gate, which span the die, and
  is cleared from the short trees below the other gates (1,738 nets).
* Clock wires longer than 60 um get repeaters, so that clock slew stays
  within 60 ps at TT.
* Early branches and early groups of registers get delay buffers up to the
  latest sink of their clock, in two passes.
* The scan chains are reordered along the finished tree (section 8).

In route-11's tree (``4707d4d``) the ``clk`` registers arrive 494.3 to
560.8 ps after the port at SS, with a mean of 520.4 ps, on placement
parasitics (cts-19), and 510.6 to 581.0 ps, mean 538.3 ps, on the global
routes (grt-14). The balance delay buffers are RVT BUFx2 cells. The tree's
figures at each corner are in the run records.

8 Placement and scan
====================

The flip-flops of the synthesized netlist are swapped for scan flip-flops of
the same drive and Vt before placement. The flip-flops of the two reset
synchronizers stay plain, because ``test_mode`` takes both resets from their
pins. Tap cells are placed every 25 um and at the row ends.

Global placement is routability-driven, with a target density of 60%. No unit is held in a region, so each unit is drawn towards
its pins and macros by the placer alone. After global placement the scan
flops are stitched into eight chains by location. The clk flops are sorted
from west to east and cut into seven strips of equal flop count, and each
chain runs north through the west half of its strip and back south through
its east half, so both ends lie near the south pins. Chain 7 holds every
ring_clk flop. The first stage of each synchronizer is stitched directly
before its second stage, so that it never ends a chain. Electrical repair
and detailed placement follow.

Once the clock tree is built, each chain keeps its flops and its two ends,
and its flops are put in the order of a walk down the clock tree. A flop
that feeds the next one's D stays next to it. Neighbours in a chain then
share all but the last stages of their clock paths, so that the 5% derate
counts on little of the path. Ordered by location alone, 82% of the links
joined flops on different clock nets, and 8,804 of the tree stage's 12,889
hold buffers went to scan inputs (route-7). Ordered along the tree, the
stage inserts 1,400 hold buffers (route-8).

9 Vt strategy
=============

Synthesis reads the RVT, LVT and SLVT libraries of the SS corner, RVT first,
so that flops and tie cells are RVT. LVT and SLVT cells are allowed wherever
timing needs them. On the routed database, after the timing ECO, the
leakage recovery stage swaps each LVT and SLVT cell to the highest Vt that
keeps 10 ps of setup slack and no hold, slew or capacitance miss at SS, TT
and FF in both modes. The three Vt flavours of a cell share their size and
pins, so no wire moves. SLVT must end at most 25% of the cells and RVT at
least 35%. The count covers the placed standard cells without fill, decap
and tap cells.

Synthesis does not use the fractional drive strengths of the kit, the scan
flip-flops (they are swapped in later), the clock gate cells as logic (they
enter through ``rcw_clock_gate`` and the clock gating pass) or ``DFFHQx4``,
which has no scan equivalent.
