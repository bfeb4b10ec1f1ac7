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

Every stage after synthesis is a script of the project, which finds each
macro, port and cell by query, and ``make signoff`` runs them all from
synthesis to GDS (section 12). The sizes are derived in Monowai-RCW
budgets, section 4. Each measured figure below names the run of the run
records that gave it. Up to the first ECO round the layout figures come
from route-12 (``b4690ec``), which route-13 and route-14 repeated to the
digit. The closing run is route-16 (``e65e3ef``, three ECO rounds), whose
sign-off run passed every check of timing, electrical limits, clocks,
routing, DRC, LVS and IR drop. Its one open check is rtl, so release 1.0
is not signed off (Monowai-RCW verification, section 7). route-17, ``make
signoff`` from an empty build folder with the same flow, repeated route-16
to the digit and is the build of release 1.0 (``b970b03``), so the
figures of route-16 hold for it. These figures are those of release
1.0's RTL. The RTL of ``e411ab1`` has no register that repeats another or
holds a constant, and its synthesis keeps the same flip-flops with either
setting of ``SYNTH_KEEP_FLOPS``. Its cells and macros take 52.7% of this
core at the floorplan (synth-18). Its first build, route-18, reached the
third ECO round with the tree at +10.15 ps, global route at -13.97 ps
with 1,131 hold buffers, and detailed routing with 0 violations (router
peak 31.7 GB), and was stopped in the third ECO round at -29.5 ps
after the second round's route. Its final figures are not measured.
The current RTL (``b5c2f70``) is built by route-19 up to its first ECO
round's route, and route-20c closes it with the leak stage's setup repair
by Vt (section 11). Its sign-off run ended in SIGNOFF PASS, with setup at
SS at +10.0 ps and hold at least +6.6 ps.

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

The outline was fixed at RTL freeze, for 53% utilization of the core by the
synthesized netlist of 116,330 cells, whose cells and macros took
28,960.7 um2 at the floorplan. It is a constant of the floorplan stage, which
stops if the constant is off the rail grid or not 1.6:1, and it reports the
utilization that the current netlist gives on it. The layout check holds
every later database to the frozen outline and to a utilization of 48% to
58%, counted as cells and macros without fill, decap and tap cells over the
core. The utilization of the current RTL is given in the following table.

=================================  ===========  ==================  ========
Database                           Run          Cells and macros    Of core
=================================  ===========  ==================  ========
Floorplan, synth-6 netlist         route-12     29,650 um2          53.1%
After detailed routing and fill    route-12     31,995 um2          58%
After the ECO's route and fill     route-12e    32,005 um2          58%
Final, layout check (no taps)      route-12     not recorded        57.4%
=================================  ===========  ==================  ========

The two flops of the core reset synchronizer are fixed in the fifth row
from the top at the middle of the north edge, because they gate every
north-edge handshake output. They step over the tap cells of that row.

3 Macros
========

The macro row sits flush with the south edge of the core. Each 256x128 bank
is 16.72 um wide and 84 um high, with all its pins on M4 along its west edge
in R0. The four line-context banks are all in R0, each with a channel 12 um
wide on its west side. Their read data, write data and masks go to the
scalers spread above the row, and two banks sharing one channel overflowed
M4 and M6 at global routing (run records grt-0, place-5 and place-6). The
retile banks, whose nets stay near the drain, are mirrored in pairs so that
the pins of two banks face one channel 12 um wide. A channel 24 um wide at
the centre of the core takes the south pins and the clock root. The row is
laid from the centre channel outwards, and each bank is snapped to the site
grid away from the centre. The following table lists the row from west to
east.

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

Pin channels lie west of line-context bank 0 and between every two
line-context banks. The centre channel lies between line-context bank 3 and
retile bank 0. In the retile group a pin channel lies between banks 0 and 1
and between banks 2 and 3, and banks 1 and 2 stand back to back. The row,
with the channel of line-context bank 0, is 229.8 um long. Because the west
half holds two more channels than the east half, the row starts about
22.5 um from the west edge of the core and ends about 46.5 um from its east
edge. The line-context banks are found under ``u_vscale`` and the retile
banks under ``u_retile``, each ordered by the bank index in its name.

The 256x34 edge-context macro (8.93 x 42 um) sits against the west edge of
the core directly above the row, mirrored (MY) so that its pins face east
towards the horizontal scaler. Every macro is fixed before placement, and
the floorplan check keeps the top 15 um of the core free of macros.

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
interface, section 2, and the floorplan stage reads it from that table. The
placement of the pins is given in the following table.

=====  =====  ========================================  =======================
Edge   Pins   Span                                      Pitch
=====  =====  ========================================  =======================
North  523    the core width, 298.944 um                about 0.57 um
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

Vias connect M1 to M2, M2 to M5, M5 to M6, M5 to M8 and M8 to M9. The M1
and M2 rails overlap along every row and are joined by one V1 cut per
0.54 um of rail, the rails' own pitch, so that the current of a cell
reaches a cut within 0.27 um. The full via arrays used before put
4,350,815 V1 cuts in the 2,899 rail vias of route-12, each a fixed shape
that the detailed router holds in memory (run record Router memory). The
sparser cuts have not yet been through a full run, so no routed, IR-drop
or memory figure below rests on them.

M6 and M8 run in the same direction, so M8 is reached from M5 through
stacked vias. The cuts of the M5 to M8 and M8 to M9 vias are spread to
pitches of 0.078 um and 0.114 um, because the stock via arrays above M6
break the cut spacing rules of the deck. A stack from M5 to M8 has at most
eight rows of cuts, so that its M6 pad (0.6 um) stays within the deck's
largest M6 width of 0.64 um (M6.W.2 on 208 pads in route-5). A stacked via
from M5 to M8 needs a pad on M6, so an M8 strap must not lie over an M6
strap of the other net. The M8 pitch is four M6 pitches and its offset
puts both nets' M8 straps in the 4.7 um gap of the M6 pattern. On a pitch
of 24 um, 336 of these vias were refused as obstructed and route-3 read a
static drop of 6.16%.

The supply pins of each macro are M4 bars across its width. A separate grid
over the macros places M5 straps 0.12 um wide at a pitch of 2.7 um, which
connect down to M4 and up to M6 and M8. Static drop is held to the
specification's limit (Monowai-RCW reconstruction writer, section 1). It
is 2.39% in the sign-off run of route-16, with one V1 cut per 0.54 um
in the M1 to M2 rail vias. That figure is an estimate, because the SRAMs
count at their estimated power (Monowai-RCW integration notes, section
10).

6 Routing layers
================

Signal wires use M2 to M7 and clock nets M4 to M7, while M1 holds the cells'
pins and rails. M8 and M9 carry only power. Global routing reduces the
capacity of M2 and M3 by 40% and of M4 by 20%, and leaves M5 to M7 whole.
A net that crosses a macro has only M5 to M7, and with those layers reduced
by 20% the congestion iterations sent clock leaves around the macros on M2
and M3 (run records grt-3 and grt-4).

Until the wires are routed, clock wires are estimated with the resistance
and capacitance of M5, and signal wires with the platform's estimates. The
estimates follow the placement up to global routing and the global routes
after it. Routed wires are extracted with the platform's extraction rules,
with M8 and M9 given the rules' own resistance.

7 Clocks
========

7.1 Plan
--------

The clock ``clk`` enters at the centre of the south edge, in the centre
channel of the macro row, which is the root of its tree. The tree is planned
as follows.

* The SRAM clock pins hang on the register tree, with no tree of their own,
  so that read data is launched and captured on balanced clocks.
* The datapath units (compressor, scalers and retile buffer) run on one gated
  clock from ``rcw_clock_gate``, which is enabled while a beat is waiting, a
  picture is in progress or the core is in reset. The input stage, both
  masters, the scoreboard and the configuration sets run on ``clk`` itself.
* Synthesis gives each remaining bank of four or more flops that share a
  load enable a clock gate of its own. Registers on port paths are left out
  and keep their enables as logic.
* Every register on a port path is ungated and sits on the balanced tree
  near the mean clock arrival, because the port budgets count from that
  mean. Sign-off's clocks check holds their skew to the mean within 50 ps.

The ring clock ``ring_clk`` enters two pins east of ``clk`` and drives only
the ring node, the shadow set and the status snapshot. Its tree is small and
needs no balance with ``clk``, since the two clocks are asynchronous.

7.2 Tree
--------

The tree is built in the clock tree stage, with the SS and FF corners
loaded, as follows.

* The nine SRAM clock pins are taken off their nets before the tree is
  built.
* Every gate with more than 48 register sinks, or whose sinks span more than
  40 um (half perimeter), is split by recursive bisection into copies, each
  placed at the centroid of its part. Gates that drive other gates are left
  whole. All gates are LVT.
* The tree builder runs on clustered sinks with LVT buffers (BUFx4 to
  BUFx12, a BUFx12 at the root) and its own latency balance off, since that
  balance padded every branch to the deepest gated one (976.0 ps mean
  arrival at SS in route-6). The datapath gate is then moved onto the port
  net, so that its subtree starts at the root.
* The builder's double-spacing rule stays on the upper nets of the trees
  from ``clk``, ``ring_clk`` and the datapath gate, which span the die, and
  is cleared from the short trees below the other gates (1,738 nets).
* Each SRAM gets an LVT BUFx8 of its own next to its clock pin, driven from
  the input of the leaf buffer that clocks the nearest register of its
  original clock net. Its arrival then matches that leaf's, and its 25 fF
  pin loads no leaf.
* Clock wires longer than 60 um get repeaters, so that clock slew stays
  within 60 ps at TT.
* Early branches and early groups of registers get chains of RVT BUFx2
  delay buffers up to the latest sink of their clock. ``clk`` is balanced in
  two passes, the first counting 25 ps for each buffer, so that no branch
  overshoots, and the second measuring again and filling the rest at 20 ps.
  ``ring_clk`` gets one pass at 20 ps.
* The last buffer of a chain that drives a group of three or more registers
  is a BUFx4. In route-11b, whose tree was built before this rule, a BUFx2
  at the end of such a chain gave 68.9 ps of clock slew at TT on seven
  ``ring_clk`` registers spread over 33 by 22 um. With the rule, clock
  slew is at most 38.7 ps at TT in route-16's sign-off run.
* The scan chains are reordered along the finished tree (section 8).
* Slew and capacitance are then repaired, which also buffers the scan
  enable, held constant until now. Setup is repaired at SS with 10 ps of
  margin and hold at SS and FF with 15 ps, with propagated clocks on
  placement parasitics.

7.3 Results
-----------

The arrival of the 21,947 ``clk`` registers is given in the
following table as minimum, mean and maximum, with the spread, each
measured by the tree figures script at one corner a session.

============================  ======  =======================  ===========
Parasitics                    Corner  Arrival (ps)             Spread (ps)
============================  ======  =======================  ===========
Placement (cts-20)            SS      490.9 / 519.2 / 552.9    62.1
Placement (cts-20)            TT      360.7 / 381.0 / 408.7    47.9
Placement (cts-20)            FF      283.2 / 302.2 / 327.3    44.1
Global routes (grt-15)        SS      500.1 / 536.1 / 574.2    74.1
Global routes (grt-15)        TT      366.9 / 393.8 / 424.6    57.7
Global routes (grt-15)        FF      290.6 / 312.8 / 339.9    49.3
Final extraction (route-16)   SS      471.6 / 503.5 / 541.9    70.3
Final extraction (route-16)   TT      345.7 / 370.7 / 402.4    56.6
Final extraction (route-16)   FF      273.5 / 294.8 / 323.4    49.8
============================  ======  =======================  ===========

The tree stage (cts-20) balanced ``clk`` with 2,723 and 983 delay buffers
in its two passes and ``ring_clk`` with 47. The clock cells of route-12's
final database are given in the following table.

==============================  =========
Cells                           Count
==============================  =========
Tree buffers                    4,352
Wire repeaters                  19
Builder delay buffers           0
Balance delay buffers           3,753
SRAM clock buffers              9
Clock gates                     861, 602 of them copies
==============================  =========

On route-12's final database the project's clock report found all 1,001
port registers ungated at SS, TT and FF. Their skew to the mean was last
judged by the sign-off run of route-11b, whose clocks check passed port
skew at SS, TT and FF and failed on the clock slew of section 7.2.

8 Placement and scan
====================

8.1 Netlist
-----------

The flow's own Yosys script maps adders through the Kogge-Stone carry map
and inserts the clock gates of section 7.1. It keeps the address and data
registers of small register arrays out of memory read ports (``-nordff``),
so that those registers keep their RTL names for the comparison of the
final netlist with the RTL. With it, synth-6 (route-12) gave 120,392 cells
and 27,483.5 um2 of cells and macros, and every flop carries the name of its
RTL register. synth-5, run before the option, gave 120,175 cells.

8.2 Placement
-------------

The flip-flops of the synthesized netlist are swapped for scan flip-flops of
the same drive and Vt before placement, and the test enable of every clock
gate is joined to ``scan_en``. The flip-flops of the two reset synchronizers
stay plain, because ``test_mode`` takes both resets from their pins. Tap
cells are placed every 25 um and at the row ends.

Global placement is routability-driven, with a target density of 60%. A
timing-driven placement took about ten minutes for each pass of its virtual
repair at this size (run record place-4). No unit is held in a region, so
each unit is drawn towards its pins and macros by the placer alone.

After global placement every port that meets logic gets a buffer, apart
from the clocks and including ``scan_en`` and ``test_mode``, so that the
ports' load and drive do not depend on the cells behind them. Slew,
capacitance and fanout are then repaired, and setup is repaired at SS with
an ideal clock and 20 ps of margin. Cells may move to LVT and SLVT here,
and the leakage recovery moves back those with slack (section 11). The
placement of route-12 ended with setup +20.2 ps at SS on an ideal clock.

8.3 Scan chains
---------------

After global placement the scan flops are stitched into eight chains by
location. The ``clk`` flops are sorted from west to east and cut into seven
strips of equal flop count, and each chain runs north through the west half
of its strip and back south through its east half, so both ends lie near
the south pins. Chain 7 holds every ``ring_clk`` flop. The first stage of
each synchronizer is stitched directly before its second stage, so that it
never ends a chain. The scan enable is buffered in bins of 10 um.

Once the clock tree is built, each chain keeps its flops and its two ends,
and its flops are put in the order of a walk down the clock tree. A flop
that feeds the next one's D stays next to it. Neighbours in a chain then
share all but the last stages of their clock paths, so that the 5% derate
counts on little of the path. Ordered by location alone, 79% to 86% of the
links of each core chain joined flops on different clock nets, and 8,804 of
the tree stage's 12,889 hold buffers went to scan inputs (cts-15). Ordered
along the LVT tree, the database of cts-20 holds 884 hold buffers. On
route-12's final netlist the eight chains hold 23,111 flops.

9 Routing
=========

9.1 Global routing and repair
-----------------------------

Pin access and global routing run with 50 congestion iterations, and the
stage stops on any overflow that remains. The repair stage then loads SS,
TT and FF and works inside an incremental global route, which routes the
changed nets again at its end. Slew and capacitance are repaired with 20%
in hand, because the extracted wires are worse than the estimate, and setup
at SS with no margin and without buffer removal. Hold is repaired by chains
of RVT BUFx2 at the failing pins alone, in two rounds with 15 ps of margin,
each chain cut short where the pin's own setup slack at SS would fall under
20 ps. A last round puts delay buffers at the reset pins that miss removal
in ``shift``.

Global routing of route-12 took 1,415 s at 6 threads and left no overflow,
and the repair stage (grt-15) took 1,155 s at 8 threads. Its figures are
given in the following table.

======================================  =====================================
Figure                                  grt-15
======================================  =====================================
Repair buffers                          691 in 338 nets
Hold buffers                            147 and 5 in the two rounds, 5 at
                                        4 reset pins in ``shift``
Setup at SS in ``func``                 -13.7 ps, TNS -0.058 ns
Hold, worst of SS, TT and FF            +15.0 ps
Hold buffers in the block               1,041 (41 at SRAM inputs, 534
                                        between registers, 133 at ports,
                                        333 elsewhere)
======================================  =====================================

9.2 Detailed routing, antennas and fill
---------------------------------------

The router runs in one stage of at most 65 iterations at 14 threads, with
jemalloc in place of the C library's allocator. A second router run on a
routed database spent 35 minutes on an incremental pass that ended with
more violations than it started with (route-4), so the full route is not
continued in a later stage. Only the timing ECO routes again, and then
only the nets that it changed (section 10). The router holds a quarter of
the die's clips until each batch ends, so its peak does not depend on the
thread count, and a routing stage stops at once when memory and swap
together are under 46 GB.

The fill stage then repairs antennas with diodes and routes the nets they
touch, for up to three rounds while violations remain. A pin that the
router cannot reach after an edit (DRT-1231) has the wires of its cell's
nets removed, and the route runs again, up to four times. Every gap in
every row is filled, decap first, in the Vt of the row's neighbours, since
the filler must match their implant.

The routing figures of route-12 are given in the following table.

======================================  =====================================
Figure                                  route-12
======================================  =====================================
Router passes                           9, the last with 0 violations
Router time                             6,519 s with pin access, 14 threads
Router peak                             43.1 GB (44.2 GB resident, 45.3 GB
                                        in use on the machine, no swap)
Wire length                             1,077,041 um
Vias                                    1,552,225
Antenna violations after routing        0
Fillers                                 201,675
======================================  =====================================

On the extraction of the filled database setup at SS is -69.4 ps (TNS
-7.97 ns), hold is -1.2 ps at SS, +5.5 ps at TT and +5.4 ps at FF, and 22
pins are over the slew limit. Setup lost 56 ps from the global routes.
route-11 lost 53 ps in the same way, and there the worst paths lay in the
vertical scaler's lanes and at the line-context banks' write data, where
the wire capacitance of the extraction is 17% over the estimate. That is
coupling to neighbours in the densest routing, not length or layer (run
record Estimate against extraction). The paths of route-12 have not been
compared in this way.

10 Timing ECO
=============

The timing ECO repairs the routed database on its extracted wires. The
wires are extracted by ``flow/extract.tcl`` in a session of its own,
because ``extract_parasitics`` drops the router's patches from the
database of its session, and the ECO stage writes its database. The stage
loads SS, TT and FF, and the nets that it changes are estimated from their
global routes until the router has run. It runs without jemalloc, because
three of four runs with it at 14 threads stopped with a segmentation fault
in OpenROAD's wire reader (run record route-11's ECO stage). The
router's session, which reads the edited database, uses jemalloc as the
routing stage does.

The stage runs as follows.

* Slew and capacitance are repaired with 10% in hand, and without buffer
  removal.
* The verbose capacitance report is read, and every driver that it lists
  over its limit gets a BUFx4 beside it that takes over its loads, because
  the violator count that the repair works from missed such a pin on
  route-11b.
* Setup is repaired at SS with 10 ps of margin, because the changed nets
  stay on estimates until they are routed.
* Hold gets delay buffers at the failing pins in two rounds with 10 ps of
  margin, each chain cut short where the pin would keep less than 10 ps of
  setup slack at SS, and then at the reset pins that miss removal in
  ``shift``.
* The new and resized cells are legalized while every other cell stays
  locked in place.
* Every net whose pins changed loses its wires and the incremental global
  route gives it new guides. The database is then written, and the router
  routes those nets in a session of its own, with jemalloc, and mends what
  it must around them, with the retry of section 9.2. Routed in the repair
  session, the router held 37 GB while it read its guides, before its
  first pass (trial on route-11's database).
* Antenna rounds and fill follow, as in the fill stage.

The figures of the ECO on route-12 are given in the following table. The
repaired figures (eco-4) are those of the repair session, with the changed
nets on estimated wires. The routed ECO (route-12e) is timed on its own
extraction, as the leakage recovery read it before its first swap.

=================================  ============  ============  ============
Figure                             Routed        Repaired      ECO routed
                                   (route-12)    (eco-4)       (route-12e)
=================================  ============  ============  ============
Setup at SS in ``func``            -69.4 ps      +9.9 ps       -20.4 ps
Hold at SS in ``func``             -1.2 ps       +19.2 ps      +19.1 ps
Hold at TT in ``func``             +5.5 ps       +14.4 ps      +14.4 ps
Hold at FF in ``func``             +5.4 ps       +10.2 ps      +10.2 ps
Hold at FF in ``shift``            not read      +7.6 ps       +7.5 ps
Pins over the slew limit           22            0             not read
Pins over the capacitance limit    0             0             not read
=================================  ============  ============  ============

The repair resized 5 cells and inserted 49 buffers in 39 nets for slew,
found no capacitance miss to buffer, and put in 8 hold buffers in its
first hold round. In all it added 68 cells, resized 736 and changed 2,050
nets. The ECO's route converged in five passes in 3,396 s (43.3 GB in the
router's own count, 44.3 GB resident), found no antenna violation and
placed 201,660 fillers. On the routed ECO setup at SS fell back to
-20.4 ps, so the 10 ps of margin did not cover the routes of the nets that
the repair had timed on estimates.

The stage can run up to five rounds (``ECO``). Each later round repairs
the previous round's routed database on its own extraction, with the same
steps and margins, so that it starts from the wires that the last route
left. The three rounds of route-14 to route-16 are given in the following
table, each timed on its own extraction after its route.

=================================  ============  ============  ============
Round                              First         Second        Third
=================================  ============  ============  ============
Setup at SS at its start           -69.4 ps      -20.4 ps      -4.3 ps
Setup at SS on its estimates       +9.9 ps       +10.1 ps      +9.9 ps
Setup at SS after its route        -20.4 ps      -4.3 ps       +0.9 ps
Cells added and resized            68, 736       8, 61         1, 64
Nets changed                       2,050         181           176
Pins over the slew limit after it  3             3             0
Route time                         1,403 s       1,391 s       1,490 s
=================================  ============  ============  ============

The later rounds change a tenth as many nets as the first, and lose less
in their routes. A net that a round does not change can still move, when
the router clears room for the changed ones beside it. The second round's
route took ``_101273_`` from 16.0 to 22.1 fF of wire and over the slew
limit, and the third repaired it. Each round takes about 30 minutes.

On the RTL of ``b5c2f70`` the rounds converged more slowly. The first
round's route of route-19 read -36.0 ps against +10.1 ps on its repair's
estimates, and route-18 read -35.0 and -29.5 ps after two rounds, each
route taking close to an hour. The flow therefore runs one round by
default, and the leakage stage closes what its route leaves by Vt swaps,
which keep every wire (section 11).

11 Vt strategy and leakage recovery
===================================

Synthesis reads the RVT, LVT and SLVT libraries of the SS corner, RVT first,
so that flops and tie cells are RVT. LVT and SLVT cells are allowed wherever
timing needs them, and the clock tree is LVT (section 7.2). The Vt mix at
hand-off must meet the specification's limits (Monowai-RCW reconstruction
writer, section 1), counted over the placed standard cells without fill,
decap and tap cells.

The leakage stage swaps Vt on the last ECO round's database, or
on the fill stage's with ``ECO=0``, using the parasitics that ``flow/extract.tcl``
wrote for it, and judges every swap at SS, TT and FF. The three Vt flavours
of a cell share their size, pins and obstructions, which the stage checks
first, so no wire moves and the extraction stays valid.

The stage first repairs setup. Every data-path cell of a setup check with
less than 10 ps of slack at any corner in ``func`` moves one Vt faster
(RVT to LVT, LVT to SLVT), a step a pass, until no such check is left or
no cell on those paths can move. Swaps that leave a hold, slew or
capacitance check worse than before, in ``func`` or ``shift``, go back.
The repaired timing is the baseline of the recovery, which leaves the
repaired cells alone.

The recovery then swaps every LVT and SLVT cell whose outputs
have 10 ps of setup slack to RVT, in batches from the highest slack down,
then tries the refused ones again in small batches, and then swaps the
SLVT cells left to LVT. Swaps of a batch are undone, those nearest the
failing check first, until no setup check falls under 10 ps, no hold check
under 0 ps and no pin over its slew or capacitance limit. A check that was
already short before the swaps may not get worse. Clock tree cells and
clock gates are not swapped. The swaps are judged in ``func``, both modes
are then checked in turn on the final swaps, and the fill and decap cells
take the implant of their new neighbours.

The recovery of route-12 ran on the routed ECO and took 2,196 s and
6.5 GB. Before its first swap, 54 checks in ``func`` and 3 in ``shift``
were already short of their bound. Its Vt mix is given in the following
table.

======  ==================  ==================
Vt      Before recovery     After recovery
======  ==================  ==================
RVT     112,342 (82.4%)     123,955 (90.9%)
LVT     10,476 (7.7%)       9,299 (6.8%)
SLVT    13,554 (9.9%)       3,118 (2.3%)
======  ==================  ==================

The count is of 136,372 placed cells, so the mix meets the specification's
limits. The recovery swapped 8,546 SLVT and 3,067 LVT cells to RVT and
1,890 SLVT cells to LVT. The leakage that ``report_power`` gives is listed
in the following table, in mW.

======  ================  ================  ================  ================
Corner  Standard cells    Standard cells    Block before      Block after
        before            after
======  ================  ================  ================  ================
SS      1.2888            0.7327            2.4489            1.8928
TT      0.1717            0.0769            1.3318            1.2370
======  ================  ================  ================  ================

The remainder, 1.1601 mW at both corners before and after, is the SRAMs'
leakage, which the swaps do not change. The worst slack before and after
the swaps is given in the following table, in ps.

======  ======  =============  ============  ============  ===========
Mode    Corner  Setup before   Setup after   Hold before   Hold after
======  ======  =============  ============  ============  ===========
func    SS      -20.4          -20.5         19.1          30.7
func    TT      145.8          140.8         14.4          19.7
func    FF      215.7          211.0         10.2          10.2
shift   SS      354.4          293.6         20.8          32.4
shift   TT      455.8          424.6         12.9          18.3
shift   FF      516.3          498.8         7.5           10.2
======  ======  =============  ============  ============  ===========

Setup at SS in ``func``, short before the swaps, reads 0.1 ps lower after
them. Hold is at least +10.2 ps at every corner in both modes after the
recovery.

Synthesis does not use the fractional drive strengths of the kit, the scan
flip-flops (they are swapped in later), the clock gate cells as logic (they
enter through ``rcw_clock_gate`` and the clock gating pass) or ``DFFHQx4``,
which has no scan equivalent.

12 Final database and stages
============================

The final stage writes the leakage recovery's database, its DEF and its
netlist before it extracts the final parasitics, so that the router's
patches stay in all three. The leakage stage reads the routed parasitics
from the file of ``flow/extract.tcl`` for the same reason. The GDS is
streamed by KLayout from a copy of the DEF whose wires are split at every
point that carries an explicit extension (``flow/def_segments.py``), so
that the GDS draws each wire end as the database does. route-11b had
neither change. Its lvs check found 20 end extensions of 6 nm on M2
missing from the GDS at scan flop pins, and its routing and drc checks
failed on the markers that the lost patches left. With both changes the
routing, drc and lvs checks pass in the sign-off runs of route-15 and
route-16. The platform's SRAM macros have no
layout, so their cells in the GDS are empty. The hand-off views are
described in Monowai-RCW integration notes, section 2.

The stages of ``make signoff`` are given in the following table in the
order in which they run. Each stage reruns when the content of its inputs
changes.

================  ====================================  =======================
Target            Script                                Output
================  ====================================  =======================
``synth``         ORFS with ``flow/synth.tcl``          ``1_2_yosys.v``
``floorplan``     ``flow/floorplan.tcl``,               ``2_floorplan.odb``
                  ``flow/pdn.tcl``
``place``         ``flow/global_place.tcl``,            ``3_gplace.odb``,
                  ``flow/detail_place.tcl``             ``3_place.odb``
``cts``           ``flow/cts.tcl``                      ``4_cts.odb``
``grt``           ``flow/global_route.tcl``,            ``5_1_grt.odb``,
                  ``flow/grt_repair.tcl``               ``5_grt.odb``
``route``         ``flow/detail_route.tcl``,            ``5_2_route.odb``,
                  ``flow/fill.tcl``                     ``5_route.odb``
``eco``           ``flow/extract.tcl``,                 ``5_route.spef``,
                  ``flow/eco.tcl``,                     ``5_eco_edit.odb``,
                  ``flow/eco_route.tcl``,               ``5_eco.odb``, then
                  three rounds                          ``5_eco2`` and
                                                        ``5_eco3``
``leak``          ``flow/extract.tcl``,                 ``5_eco3.spef``,
                  ``flow/leakage.tcl``                  ``5_leak.odb``
``final``         ``flow/final.tcl``                    ``6_final.odb``, DEF,
                                                        netlist, SPEF
``gds``           ``flow/def_segments.py``, KLayout     ``6_final.gds``
``views``         ``flow/views.tcl``                    ``views/``
``tree``          ``scripts/tree_figures.tcl``          tree reports after the
                                                        ``cts``, ``grt`` and
                                                        ``final`` stages
================  ====================================  =======================

With ``ECO=1`` or ``ECO=2`` the ``leak`` stage reads that round's database
and its extraction, and with ``ECO=0`` the fill stage's. ``make signoff`` then runs the sign-off
command with every check and the project's own scripts.
