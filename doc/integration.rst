.. ===========================================================================
.. integration.rst  Integration notes for the SoC
.. ===========================================================================

====================================
Monowai-RCW integration notes
====================================

1 Design
========

Monowai-RCW is delivered as one hard macro, ``rcw``, for each decoder of the
SoC. It takes the reconstruction stream of its decoder back end on the north
edge, writes the reference and display copies through its two AXI4 write
masters, also on the north edge, and pulses ``pic_done`` to the DPB manager.
It is configured over the chip's register ring on the south edge. Its ports
and registers are specified in Monowai-RCW interface, and its function in the
functional specification.

The block is hardened flat, as one level with no partitions of its own, so
there is no hierarchy inside it to time flat. The SoC times it as one macro
from its timing models, or flat from its netlist and parasitics.

The layout and sign-off figures below come from run route-16 on
``e65e3ef``, which continued the build of route-14 and route-15 (run
record route-14 to route-16). route-17, ``make signoff`` from an empty
build folder on ``57579a5`` with the same flow, repeated it to the digit
and is the build of release 1.0 (``b970b03``), so every figure of
route-16 holds for the released views. Its flow repairs timing in three ECO
rounds, each on the previous round's extracted routes, and then runs the
leakage recovery, the final stage and the views. The sign-off run
(``signoff run --record``) and the project's own scripts read its final
database. The sign-off run ended in SIGNOFF FAIL with the rtl check open,
so release 1.0 is not signed off. Each figure names its run.
The figures are those of release 1.0's RTL. The current RTL
(``b5c2f70``) keeps every port and the pin order. Its views come from
route-20c (``eb5fc88``, one ECO round and the leak stage's setup repair by
Vt on route-19's build), whose sign-off run ended in SIGNOFF PASS
(section 12). Where route-19 or route-20c measured a figure of this
document, it is given beside route-16's.

2 Hand-off views
================

``make views`` builds every view from the final database into
``build/flow/views/``, so that one folder holds the hand-off. The final and
GDS stages write the layout, netlist and parasitics beside the database, and
the folder holds hard links to them. The views are listed in the following
table.

=================  ===========================================================
File               Content
=================  ===========================================================
``rcw.gds``        layout, streamed with the kit's cell layouts from a copy
                   of the final DEF whose wires are split at every point
                   with an explicit extension (link to
                   ``build/flow/6_final.gds``)
``rcw.lef``        abstract with size, signal pins, supply pins and
                   obstructions
``rcw_SS.lib``     timing model at SS, 0.63 V, 100 C
``rcw_TT.lib``     timing model at TT, 0.70 V, 25 C
``rcw_FF.lib``     timing model at FF, 0.77 V, 0 C
``rcw.v``          final netlist (link to ``build/flow/6_final.v``)
``rcw.spef``       parasitics extracted from the final layout (link to
                   ``build/flow/6_final.spef``)
``rcw_func.sdc``   ``func`` constraints as read on the final layout, in ps
                   and fF
``rcw_shift.sdc``  ``shift`` constraints as read on the final layout, in ps
                   and fF
=================  ===========================================================

The pin order is given in Monowai-RCW interface, section 2.

Each timing model is written in an OpenROAD session of its own, with only
the libraries of its corner loaded, from the final database, the extracted
parasitics and the ``func`` constraints with propagated clocks. With several
corners in one session, the fast model would take the slow corner's clock to
output delays. The inputs of the model are left undriven, so that the SoC's
own drivers count once, and ``VDD`` and ``VSS`` are ``pg_pin`` groups at the
corner's voltage. The constraint files hold each mode as the timer read it
on the final layout, with the register that stands for the mean clock
arrival named as the reference pin of every port delay (section 5).

``scripts/check_views.tcl``, which ``make checks`` runs, reads the netlist,
the abstract and each timing model in OpenSTA and compares their port names,
directions and bus widths with the pin order and the port tables of the
interface. It fails on any difference, on a missing view and on a table line
that it cannot read. ``PLANT=name``, ``PLANT=direction`` and ``PLANT=width``
make it compare a copy of one view with one port renamed, turned round or
widened, and it must then fail. On route-16's views it found 66 ports and
565 pins as the pin order gives them, in the netlist, the abstract and the
three timing models.

3 Clocks and modes
==================

The block has two clocks, which are asynchronous to each other. Their rates
in the two timed modes are given in the following table.

============  ===========  ===========  ======================================
Clock         ``func``     ``shift``    Logic
============  ===========  ===========  ======================================
``clk``       1.0 GHz      100 MHz      everything but the ring node
``ring_clk``  100 MHz      100 MHz      ring node, shadow set, status snapshot
============  ===========  ===========  ======================================

The commit request and acknowledge and the snapshot request and acknowledge
cross between the clocks through two-flop synchronizers. The shadow set is
held still while a commit is pending and has no reset. The status snapshot
is loaded in the core as its acknowledge rises and held while the
acknowledge is high. The core's side of the snapshot handshake has no reset,
so it goes on while ``rst_n`` is asserted, and neither reset can change the
snapshot while the ring node loads it. Both therefore cross as qualified
data. The SoC needs no phase relation between the clocks.

4 Clock insertion
=================

Each timing model gives the insertion delay of ``clk`` and of ``ring_clk``,
from the clock pin to the block's registers, as two arcs on the clock pin.
The arc of timing type ``min_clock_tree_path`` holds the earliest arrival
and ``max_clock_tree_path`` the latest, each with a rise and a fall value in
ps. The port budgets count from the mean arrival, which lies between the two
and is not in the model. The setup, hold and clock to output arcs of the
model count from the clock pin, so they already contain the insertion. The
SoC's clock tree uses the insertion to clock the block's pin early enough
that the block's registers and the SoC's registers next to it see the same
edge, which the port budgets of section 5 assume.
``scripts/check_views.tcl`` prints the four values of both clocks for every
corner.

The timing models of route-16 give the following insertion, rise and
fall, in ps.

======  ==============  ==============  ================  ================
Corner  ``clk`` min     ``clk`` max     ``ring_clk`` min  ``ring_clk`` max
======  ==============  ==============  ================  ================
SS      418.9 / 458.3   501.8 / 546.8   225.0 / 246.4     286.6 / 315.4
TT      309.6 / 329.1   374.4 / 395.8   169.6 / 179.0     209.6 / 222.5
FF      246.6 / 254.6   302.0 / 313.0   137.1 / 141.6     164.7 / 171.3
======  ==============  ==============  ================  ================

On the same layout ``scripts/tree_figures.tcl``, which times with the
``func`` constraints loaded, puts the mean ``clk`` register arrival at
503.5 ps at SS, 370.7 ps at TT and 294.8 ps at FF. The models leave the
constraints' derates out (section 12), and the two have not been
reconciled arc by arc.

5 Port timing
=============

Port delays count from the mean clock arrival at the block's registers,
not from the clock pin. A budget is the time that the SoC's own
part of a path may take, from that arrival at its launching register to the
block's input pin, or from the block's output pin to its capturing register
including setup. The budgets are derived in Monowai-RCW budgets, section 3.4,
and are given in the following table. Every minimum delay is 0.

==============================================  ============  ==========  ==========
Ports                                           Clock         ``func``    ``shift``
==============================================  ============  ==========  ==========
``rec_`` inputs and outputs                     ``clk``       400 ps      400 ps
AXI4 inputs and outputs, ``pic_done``           ``clk``       500 ps      500 ps
Scan chains 0 to 6, ``scan_en``, ``test_mode``  ``clk``       500 ps      4,000 ps
``ring_i_`` and ``ring_o_`` ports               ``ring_clk``  5,000 ps    5,000 ps
Scan chain 7                                    ``ring_clk``  500 ps      4,000 ps
``rst_n``                                       ``clk``       see below   4,000 ps
``ring_rst_n``                                  ``ring_clk``  see below   4,000 ps
==============================================  ============  ==========  ==========

In ``func`` both resets are asserted asynchronously and released through a
synchronizer, so the SoC may change them at any time and their pins get no
input delay. Inside the block the path from each reset pin to its
synchronizer is bounded at 1,000 ps in place of a recovery check, and
removal is not checked. In ``shift`` the resets bypass the synchronizers and
are timed as scan inputs.

The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every
output with 10 fF. Every register on a port path is ungated and sits on the
balanced tree near the mean arrival. The limit on their distance from the
mean is given in Monowai-RCW floorplan and clocking, section 7.1, and the
register arrivals of route-12 in section 7.3. The project's clock report
found all 1,001 port registers of route-16 ungated at SS, TT and FF. In the
sign-off run of route-16 the ``clk`` port registers lie at most 28.5 ps
from the mean at SS, 22.5 ps at TT and 19.3 ps at FF, against a limit of
50 ps in ``func``.

6 Resets
========

6.1 Reset ports
---------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asserted asynchronously and released through a two-flop
synchronizer in the block. Every other register with a reset resets at a
clock edge, so each clock must run while its reset is asserted. A pulse of
either reset of any length, with or without a clock edge while it is low,
has the full effect of a reset, as long as it meets the minimum pulse width
of the synchronizer flip-flops' asynchronous inputs, because the
synchronizer holds the reset for three edges after the release. The
testbench holds ``rst_n`` for six ``clk`` cycles or 8 us, and ``ring_rst_n``
for three ``ring_clk`` cycles.

6.2 Reset order
---------------

The two resets need no order between them, because the specification
defines what each does alone (section 7). Each domain leaves reset three
edges of its own clock after its reset input rises. ``rec_ready`` can rise
at the third ``clk`` edge, so the first beat is accepted at the fourth edge
at the earliest. The ring node drops the bytes that arrive before
the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, so the ring master
waits three ``ring_clk`` cycles before it sends a frame. At power-on both
resets are asserted with both clocks running, and every shadow register
must be written before the first commit, because the shadow registers have
no reset.

6.3 Fabric ports
----------------

The SoC must reset the fabric ports of both masters (``ref_axi_`` and
``dsp_axi_``) together with ``rst_n``. An AXI4 master cannot abandon a burst
that it has started, so a burst left open by a reset would shift every later
burst in the fabric. The writes in flight at the reset are lost, and the
pictures they belong to are incomplete in memory.

6.4 Each reset alone
--------------------

The effect of each reset is given in the specification, section 7. The
actions that the SoC and its software take after each are listed in the
following table.

==================  ==========================================================
Reset               Action after release
==================  ==========================================================
``rst_n``           The pictures in flight are aborted. Read ``PICTURES`` and
                    ``ERRORS``, commit the next picture again and restart the
                    decoder back end with a picture's first beat. The shadow
                    set is kept, so only changed registers and ``COMMIT``
                    need writing. The writer discards beats until a beat with
                    ``rec_pic_start``.
``ring_rst_n``      The core keeps running. Wait for the next snapshot, which
                    is at most 1 us old, and compare the commits-taken count
                    of ``PICTURES`` with the software's own. If the last
                    commit was lost, write ``COMMIT`` again.
Both, at power-on   Write every shadow register before the first commit,
                    because the shadow registers have no reset.
==================  ==========================================================

7 Picture sequence
==================

7.1 Commit
----------

Each picture needs a commit of its own, because at least its bases differ
from those of the picture before. Software commits picture n as follows.

1. Read ``COMMIT`` until it reads 0, so that no request is pending.
2. Write the shadow registers that differ from the last picture. Every write
   frame must come back with its acknowledge bit set. A frame that comes back
   with the bit clear was refused and is sent again once ``COMMIT`` reads 0.
3. Write 1 to ``COMMIT``. The core takes commit n into active set ``n mod 2``
   once that set is free, copies the whole shadow set in one cycle, and
   ``COMMIT`` then reads 0.

The decoder back end may offer the beats of picture n at any time. The first
beat waits with ``rec_ready`` low until commit n has been taken.

7.2 Two pictures in flight
--------------------------

Set ``n mod 2`` is freed by the ``pic_done`` of picture n - 2. Commit n can
therefore be taken while picture n - 1 is still being written, and picture n
starts right after the last beat of picture n - 1 if picture n - 2 is done by
then. To keep the input at full rate, software commits picture n as soon as
``COMMIT`` reads 0 after commit n - 1, without waiting for any ``pic_done``.
The tail of each picture keeps its own bases, ratios and coefficients while
the next picture runs on the other set.

A full set is 41 register writes (25 settings and 2 x ``PHASES`` = 16
coefficients) and the commit. At 7 bytes a frame and 100 MHz that is 2.94 us
of ring time, about 1.9 CTU times. A picture that changes only its bases
needs 8 writes and the commit, 0.63 us. Pictures of one CTU therefore cannot
run back to back when every register is rewritten.

7.3 Completion and status
-------------------------

``pic_done`` is a one-cycle pulse for each picture, in picture order, after
the last write response of both copies. ``PICTURES`` counts the pictures done
and the commits taken, and ``ERRORS`` holds the sticky error bits. Both are a
snapshot of the core at most 1 us old.

8 Settings
==========

Every picture's settings must keep the programming rules of the
specification, section 6.5. A picture that is scaled as one grid across both
tile columns is set up as follows for each class c, with ``r = h_ratio``, the
position o of output column 0 and ``X_1`` the first input column of tile
column 1.

* ``H_POS_T0`` is o.
* ``H_COL_T1`` is ``K_1 = ceil((X_1 * 2^14 - o) / r)``, the number of outputs
  left of ``X_1``.
* ``H_POS_T1`` is ``o + K_1 * r``.
* ``OW_c`` is ``floor((Wc * 2^14 - 1 - o) / r) + 1``.
* ``OH_c`` is ``floor((Hc * 2^14 - 1 - V_OFFSET_c) / v_ratio) + 1``.

A grid centred on the input takes ``o = (r - 2^14) / 2``, and likewise for
``V_OFFSET_c``. The results must stay within 1,920 luma and 960 chroma
output columns.

9 Scan
======

The block has full scan in eight chains, which never mix clock domains. The
chains are given in the following table.

==========  ============  ==================================================
Chains      Clock         Ports
==========  ============  ==================================================
0 to 6      ``clk``       ``scan_in[0..6]``, ``scan_out[0..6]``
7           ``ring_clk``  ``scan_in[7]``, ``scan_out[7]``
==========  ============  ==================================================

In ``shift``, ``test_mode`` and ``scan_en`` are high and both clocks run at
100 MHz. ``scan_en`` selects the scan input of every flop and opens every
clock gate. ``test_mode`` takes both resets straight from their pins, because
the flops of the reset synchronizers are not scanned. The tester holds both
resets still while it shifts. In ``func`` both ``test_mode`` and ``scan_en``
are held low. The chains are stitched by location after global placement
and reordered along the clock tree, so their lengths are known only from a
layout. On route-16's final netlist the eight chains hold 23,111 flops,
and the project's scan shift simulation passed through every chain in
3,179 shift cycles.

10 Power and supply pins
========================

The supply pins are the M9 straps of the block's grid, 1.6 um wide and
running the height of the core. Each net has a strap every 24 um, VSS with
13 straps from x = 8.16 um and VDD with 12 straps from x = 20.16 um (strap
centres). The block has no other supply pin, and the SoC's grid connects to
these straps.

The block's own static drop is measured from the M9 pins and held to the
specification's limit (Monowai-RCW reconstruction writer, section 1). The
drop of the SoC's grid up to the pins adds to the block's own, so the
chip's limit must be shared between the two levels. The block's drop was
measured by the sign-off run of route-16, as given in the following table.

======  ===========  =============================================
Rail    Drop         Run
======  ===========  =============================================
VDD     2.39%        route-16 sign-off
VSS     2.18%        route-16 sign-off
VDD     2.34%        route-19 sign-off
VSS     2.18%        route-19 sign-off
======  ===========  =============================================

The figure assumes that every strap is fed at four points 48 um apart, at
y = 26, 74, 122 and 170 um, and holds only if the SoC feeds the straps at
least as densely. The SRAM macros are estimated at 2.0 mW for each 256x128
and 0.8 mW for the 256x34, and the drop rests on these estimates. The grid
joins the M1 and M2 rails with one V1 cut per 0.54 um of rail in place of
full via arrays (Monowai-RCW floorplan and clocking, section 5), and the
figures above were measured with that grid. route-16's sign-off run gave
71.43 mW for the whole block at TT on the testbench's sustained workload,
and route-19's 70.22 mW, estimates for the same reason.

11 Outline, pins and keep-outs
==============================

The block is a rectangle of 303.264 by 189.540 um with the long edges north
and south. Every signal pin is on M5, 0.024 um wide and 0.4 um deep, at the
die edge (Monowai-RCW floorplan and clocking, section 4). The abstract
obstructs every layer from M1 to M9 over the whole height of the block and
all its width except the 2.16 um core margins at the west and east edges,
which hold no shape of the block. The SoC therefore routes no wire across
the block, and it reaches each signal pin on M5 from beyond the north or
south edge. The abstract holds no halo, so any keep-out around the block is
set at the SoC.

12 Known limitations
====================

The limitations of the views and of the layout behind them are the
following.

* The design is signed off on route-20c (``eb5fc88``, RTL of
  ``b5c2f70``). Setup at SS in ``func`` is +10.0 ps and hold at least
  +6.6 ps (FF) at every corner in both modes. Release 1.1 (``42510cc``)
  is made from route-20c, and its release run ended in SIGNOFF PASS.
* No pin is over the slew or capacitance limit (worst slew 319.8 ps at SS
  against 320 ps), and the clock slew is 45.1 ps at TT.
* The SRAM macros have a typical view only, so every figure of a path
  through an SRAM is an estimate.
* The timing models describe ``func`` alone, with ``scan_en`` and
  ``test_mode`` held low. The SoC times ``shift`` flat, from the netlist,
  the parasitics and the ``shift`` constraints.
* The models carry no on-chip variation. ``write_timing_model`` leaves the
  derates of the constraints out, and a model written without them is
  identical, so the SoC applies its own derates to the block's arcs.
* The setup and hold arcs of the model's inputs are single values, which do
  not vary with the transition at the pin. The clock to output arcs are
  tables in the output load.
* The abstract gives no antenna areas for its pins, so nets at the SoC that
  reach the block's pins can break the antenna rule in the GDS while an
  abstract-based check passes.
* The platform's SRAM macros have no layout, so their cells in the GDS are
  empty.
* The drc check runs the deck on a sample of the die's windows (118 of
  589). The other windows have not been checked.
