.. ===========================================================================
.. budgets.rst  Main sizes, margins and timing budgets
.. ===========================================================================

====================================
Monowai-RCW budgets
====================================

1 Throughput
============

1.1 CTU time
------------

A CTU holds 64 by 64 luma samples and two 32 by 32 chroma blocks. In 4x4
blocks that is 256 luma and 2 x 64 = 128 chroma blocks, 384 blocks of four
beats, so a CTU is 1,536 beats. The input takes one beat per cycle, so a CTU
takes 1,536 cycles at 1.0 GHz, or 1.536 us. The edge costs below ratio 1.5
are given in the specification, section 8.2.

1.2 8K at 60 Hz
---------------

A picture of 7,680 by 4,320 luma samples is ``7,680 / 64 = 120`` CTUs wide
and ``ceil(4,320 / 64) = ceil(67.5) = 68`` CTUs high. The occupancy of the
core at 60 pictures a second is derived in the following table.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
CTUs per picture                    120 x 68 = 8,160
Cycles per picture                  8,160 x 1,536 = 12,533,760
Cycles per second at 60 Hz          12,533,760 x 60 = 752,025,600
Occupancy of a 1.0 GHz core         75.2%
==================================  ==========================================

The remaining 24.8% of the cycles is the margin for memory back-pressure and
for the gaps between pictures. The bottom CTU row carries 4,352 - 4,320 = 32
lines of padding, which are part of the CTUs as sent and are counted above.

1.3 Outstanding bursts
----------------------

Each master issues at most 32 bursts without a response (``OUTSTANDING`` in
``rcw_pkg``). A CTU of the reference copy takes at most 492 data words in 31
bursts, plus the header, so it issues at most one burst every 1,536 / 32 = 48
cycles, and 32 bursts cover a response latency of 32 x 48 = 1,536 cycles
less the master's own pipeline. At ratio 1.0 the display copy writes 64
luma and 64 chroma line segments per CTU, at least 128 bursts, and at ratio
4.0 it writes 32 segments per CTU. The display master also queues the end
of each CTU as one of its 32 entries.

The latency that each master covers was measured on the testbench
(``scripts/latency_limits.sh``) with two pictures of one size in one tile
column, the output grid centred on the input, uniform random samples that
code every block raw, a beat offered in every cycle and both slaves always
ready. Picture n (0 or 1) has its planes at 0xC5_0000_0230, 0xC5_0040_04F0
and 0xC5_0080_0010 plus n x 0x100_0000, its reference slots from
0x3A_0000_0000 plus n x 0x100_0000, and line strides of the output width
plus 48 bytes, rounded up to a multiple of 16 (1,904, 976 and 976 bytes on
1,856x128). One master's BVALID comes a fixed latency after the last W beat
of each burst and the other's 16 cycles after it. A latency is covered when
every CTU keeps the time of the specification, section 8.1. Fourteen
picture sizes were measured, from 128x128 to 1,920x192 at ratio 1.0 and
from 256x256 to 6,144x64 at ratio 4.0. The least covered latency of each
ratio and master is given in the following table, with the picture size
that gave it.

==========  =========  ================  =====================  ===========
Ratio       Master     Latency covered   First latency missed   Pictures
==========  =========  ================  =====================  ===========
1.0         display    288 cycles        289 cycles             1,856x128
1.0         reference  1,518 cycles      1,519 cycles           1,856x128
4.0         display    1,516 cycles      1,517 cycles           1,024x128
4.0         reference  1,516 cycles      1,517 cycles           1,024x128
==========  =========  ================  =====================  ===========

The first latency missed of the display master at ratio 1.0 depends on the
plane addresses and is given for the layout above.

The figures are those of run record latency-20, on ``b8eae0f``. Other
sizes give the same least figures: 1,920x192 for the display master at
ratio 1.0, 1,920x128 and 1,920x192 for the reference master, and 2,048x128,
3,072x64 and 6,144x64 for both masters at ratio 4.0. At ratio 4.0 every CTU
takes 1,536 cycles, so 32 bursts of either master cover 1,536 cycles less
about 20 cycles of pipeline between the input and the write ports. At
ratio 1.0 the CTUs at a right or bottom edge take longer (specification,
section 8.2), so the reference master covers 1,582 cycles on 128x128, where
three of the four CTUs of each picture lie at an edge. On wide pictures
most CTUs take 1,536 cycles, and the figure falls to about that of ratio
4.0. The display copy writes its chroma segments fastest, 64 in the 512
cycles of a CTU's chroma blocks, so 32 bursts alone cover 32 x 8 = 256
cycles there. The measured figures lie 32 to 78 cycles above that, because
the retile buffer and the queues behind it absorb some delay before the
vertical scaler, and with it the input, stops.

2 Storage
=========

2.1 Line context
----------------

The vertical scaler keeps the three newest horizontal output lines of every
output column. A word of the line context holds a group of four columns, so
3 x 4 x 10 = 120 bits of the 128. Group g lies in bank ``g mod 4`` at row
``g / 4``. The display copy is at most 1,920 luma columns and two chroma
planes of 960 columns, as the following table derives.

===================  ============  ========  ============
Plane                Columns       Groups    First group
===================  ============  ========  ============
Y                    1,920         480       0
Cb                   960           240       480
Cr                   960           240       720
Total                3,840         960
===================  ============  ========  ============

The four 256x128 banks give 1,024 words, so 64 words (6%) are spare.

2.2 Edge context
----------------

Between the CTUs of a tile column, the horizontal scaler keeps the last three
input samples of each line, 30 bits of a 34-bit word. A CTU row has 64 luma,
32 Cb and 32 Cr lines, 128 lines for each tile column, and there are at most
two tile columns. The 256x34 macro therefore holds exactly 2 x 128 = 256
words, with no spare word and 4 spare bits in each.

2.3 Retile buffer
-----------------

The retile buffer has four banks of 256 words, and output line y goes to bank
``y mod 4``. A segment is stored at the byte lanes of its display address, so
a segment of c bytes can touch ``ceil((15 + c) / 16)`` words. The widest
segments occur at ratio 1.0, where a CTU at the right edge of a tile column
produces 66 luma and 34 chroma columns. Each segment reserves the most words
it can touch when its first piece arrives, and returns them when the drain
has read it. The reservation per segment is derived in the following table.

===========  ==================  =========================
Component    Widest segment      Words reserved
===========  ==================  =========================
Y            66 bytes            ceil((15 + 66) / 16) = 6
Cb, Cr       34 bytes            ceil((15 + 34) / 16) = 4
===========  ==================  =========================

At ratio 1.0 a CTU writes 64 luma lines and 32 lines of each chroma plane.
In the bottom CTU row two more lines in each plane have their lowest taps
below the picture, which makes 66 and 34. The reservations of one CTU in its
fullest bank are given in the following table.

================  =====================  ======================  ==========
CTU               Luma lines, words      Chroma lines, words     Total
================  =====================  ======================  ==========
Interior          16 x 6 = 96            16 x 4 = 64             160
Bottom row        17 x 6 = 102           18 x 4 = 72             174
================  =====================  ======================  ==========

A bank stops the vertical scaler when more than 256 - 18 = 238 of its words
are reserved, which leaves room for three luma segments in flight. With the
drain stopped, a bank holds one whole CTU at ratio 1.0, flush included, with
238 - 174 = 64 words to spare before it stops the scaler. At ratio 4.0 a CTU
reserves 4 x 6 + 4 x 4 = 40 words in a bank, so about six CTUs fit.

2.4 Packing window
------------------

A coded block takes ``14 + 15 * w`` bits, at most 164 for a raw block. After
a block, up to 127 bits can be left in the window that do not yet fill a
word. The worst case is a raw block after such a remainder, which needs
127 + 164 = 291 bits. The window is one word plus one raw block,
128 + 164 = 292 bits, so it covers that case.

2.5 Reference slot
------------------

Each CTU has an 8 KiB slot of 512 words. The largest CTU is 384 raw blocks
of 164 bits, 62,976 bits or exactly 492 words, and with its header it takes
493 words. The slot therefore keeps 19 words spare. The smallest CTU takes
384 x 14 = 5,376 bits, which is 42 words.

3 Stage timing
==============

3.1 Cell delays
---------------

Stage budgets are planned with rounded figures for the SS corner (0.63 V,
100 C). A flop gives about 90 ps from clock to output and needs about 35 ps
of setup. A NAND2 loaded with 3 fF takes about 39 ps in RVT, 32 ps in LVT
and 27 ps in SLVT. The kit's SS tables give somewhat different figures for
``NAND2x1`` in a chain of equal gates, each loaded with 3 fF, and for
``DFFHQNx1`` at a 20 ps clock slew, as the following table lists.

======  ===============  ===============  ==============
Vt      NAND2x1 delay    Clock to QN      Setup
======  ===============  ===============  ==============
RVT     38 ps            96 ps            23 ps
LVT     28 ps            72 ps            14 ps
SLVT    22 ps            57 ps            9 ps
======  ===============  ===============  ==============

The planning figures are therefore about right for RVT and cautious for LVT
and SLVT.

3.2 Stage budget
----------------

The period of 1,000 ps loses 30 ps of setup uncertainty, about 30 ps of skew
and 35 ps of setup, which leaves 905 ps for clock to output and logic. The
5% late derate takes that to 905 / 1.05 = 862 ps, and the 90 ps from clock
to output leaves 772 ps. The 5% early derate also shortens the capture clock
path by 5 ps for every 100 ps of insertion delay, so 760 ps is taken as the
logic budget of a stage. The number of NAND2 levels that fit is given in the
following table.

======  ===============  ==================
Vt      NAND2 delay      Levels in 760 ps
======  ===============  ==================
RVT     39 ps            19
LVT     32 ps            23
SLVT    27 ps            28
======  ===============  ==================

RTL is written to about 19 RVT levels a stage, and the carry-save stage of
the filter lanes was planned in LVT. No cell is given its Vt by hand. Timing
repair moves the cells of failing paths to LVT and SLVT, and the leakage
recovery moves back those with slack (Monowai-RCW floorplan and clocking,
section 11).

3.3 SRAM access
---------------

Read data of the SRAM macros appears 218 ps after the clock in their only
view, which is typical. The constraints derate it by 10%, to 240 ps, and
every figure that rests on it is an estimate. Read data is registered in the
cycle that it arrives, behind a select of at most four banks. The path then
needs 240 ps, two gate levels for the select (about 80 ps in RVT) and 35 ps
of setup, about 355 ps of the 940 ps left after uncertainty and skew. The
rest covers the wire from the macro pins, which sit on one edge of each
macro, to the register.

The macro inputs need 50 ps of setup and 50 ps of hold in the typical view.
In the kit's FF tables an RVT ``DFFHQNx1`` changes its output 35 to 45 ps
after the clock, before the hold time ends, so hold buffers are expected on
the address, data and enable inputs of every macro. After the global-route
repair of route-12, 41 hold buffers drive SRAM inputs (grt-15), and 45 on
the final database of route-16. On the RTL of ``e411ab1`` the global-route
repair of route-18 put 184 hold buffers at SRAM inputs.

3.4 Ports
---------

Port delays count from the mean clock arrival at the registers, so the
insertion delay of the tree does not come out of them. The time left inside
the block in the ``func`` mode is derived in the following table.

==========================  ============  =============  ===================
Ports                       Period        Port delay     Left inside
==========================  ============  =============  ===================
``rec_`` inputs, outputs    1,000 ps      400 ps         570 ps
AXI4 inputs, outputs        1,000 ps      500 ps         470 ps
``pic_done``                1,000 ps      500 ps         470 ps
ring inputs, outputs        10,000 ps     5,000 ps       4,700 ps
==========================  ============  =============  ===================

The first three rows lose the 30 ps uncertainty of ``clk`` and the last the
3% (300 ps) of ``ring_clk``. A ready input drives the load enables of its
channel's output register and skid buffer within its 470 ps, and every
output leaves a flop next to its pin through the port's buffer.

4 Outline
=========

The nine macros take 8 x 16.72 x 84 = 11,236 um2 for the 256x128 banks and
8.93 x 42 = 375 um2 for the 256x34, 11,611 um2 in all. The standard cells are
estimated at 7,000 um2, about 50,000 cells. At 53% utilization, counted as
cells and macros over the core, the core needs 18,611 / 0.53 = 35,115 um2.
The plan took a die of 240 by 150 um (1.6:1, long edge north) with a core
margin of 2.16 um, which gives the core derived in the following table.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Core                                235.68 x 145.68 um = 34,334 um2
Utilization at 7,000 um2 of cells   (7,000 + 11,611) / 34,334 = 54.2%
Cells at 53% of this core           0.53 x 34,334 - 11,611 = 6,586 um2
Die for 53% at 7,000 um2            about 242.7 x 151.7 um
Macro row                           8 x 16.72 + 6 x 12 + 24 = 229.8 um
Height above the macro row          145.68 - 84 = 61.7 um
==================================  ==========================================

The macro row, with a pin channel of its own for each line-context bank,
leaves 5.9 um of the planned core width for the row ends, and 69.1 um of the
frozen core width given below.

The synthesized design is larger than the estimate. At RTL freeze the flow
synthesized 116,330 cells, and the cells and macros took 28,960.7 um2 at the
floorplan. The frozen outline follows from that area as the following table
gives.

==================================  ==========================================
Quantity                            Value
==================================  ==========================================
Core for 53%                        28,960.7 / 0.53 = 54,643 um2
Core height at 1.6:1                sqrt(54,643 / 1.6) = 184.80 um
Die height, whole rail pairs        184.80 + 2 x 2.16, rounded up to 0.54 um
                                    = 189.540 um
Die width                           1.6 x 189.540 = 303.264 um
Die area                            57,480.7 um2
Core                                298.944 x 185.220 um = 55,370.4 um2
Utilization of this core            28,960.7 / 55,370.4 = 52.3%
==================================  ==========================================

This outline stays fixed. The utilization that later netlists give on it
is listed in Monowai-RCW floorplan and clocking, section 2.
