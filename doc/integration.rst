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

2 Clocks and modes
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
cross between the clocks through two-flop synchronizers. The shadow set and
the status snapshot are held still while their request is pending, so they
cross as qualified data. The SoC needs no phase relation between the clocks.

3 Resets
========

3.1 Reset ports
---------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are asserted asynchronously and released through a two-flop
synchronizer in the block. Every other register resets at a clock edge, so
each clock must run while its reset is asserted. The testbench holds
``rst_n`` for six ``clk`` cycles and ``ring_rst_n`` for three ``ring_clk``
cycles, and no shorter reset has been tested.

3.2 Fabric ports
----------------

The SoC must reset the fabric ports of both masters (``ref_axi_`` and
``dsp_axi_``) together with ``rst_n``. An AXI4 master cannot abandon a burst
that it has started, so a burst left open by a reset would shift every later
burst in the fabric. The writes in flight at the reset are lost, and the
pictures they belong to are incomplete in memory.

3.3 Each reset alone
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

4 Picture sequence
==================

4.1 Commit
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

4.2 Two pictures in flight
--------------------------

Set ``n mod 2`` is freed by the ``pic_done`` of picture n - 2. Commit n can
therefore be taken while picture n - 1 is still being written, and picture n
starts right after the last beat of picture n - 1 if picture n - 2 is done by
then. To keep the input at full rate, software commits picture n as soon as
``COMMIT`` reads 0 after commit n - 1, without waiting for any ``pic_done``.
The tail of each picture keeps its own bases, ratios and coefficients while
the next picture runs on the other set.

A full set is 57 register writes (25 settings and 2 x ``PHASES`` = 32
coefficients) and the commit. At 7 bytes a frame and 100 MHz that is 4.06 us
of ring time, about 2.6 CTU times. A picture that changes only its bases
needs 8 writes and the commit, 0.63 us. Pictures of fewer than three CTUs
therefore cannot run back to back when every register is rewritten.

4.3 Completion and status
-------------------------

``pic_done`` is a one-cycle pulse for each picture, in picture order, after
the last write response of both copies. ``PICTURES`` counts the pictures done
and the commits taken, and ``ERRORS`` holds the sticky error bits. Both are a
snapshot of the core at most 1 us old.

5 Settings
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

6 Port timing
=============

Port delays count from the mean clock arrival at the block's port registers.
They are derived in Monowai-RCW budgets, section 3.4, and are the same in
both modes. In ``shift`` the scan ports take 4 ns, 40% of the shift period.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 10 fF. The port registers sit on the balanced clock tree within 30 ps
of the mean arrival.

7 Scan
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
are held low. The chains are stitched by location after placement, and their
lengths are known only then. No chain has been stitched yet.

8 Power
=======

The supply pins are the M9 straps of the block's grid (VDD and VSS), 1.6 um
wide at a pitch of 24 um. The static drop allowed inside the block is 3% per
rail, measured from those pins, so the drop of the SoC's grid to them adds to
it. The SRAM macros are estimated at 2.0 mW for each 256x128 and 0.8 mW for
the 256x34, 16.8 mW in all. No power or drop analysis has been run yet.

9 Hand-off views
================

The block is delivered with the views listed in the following table.

===========================  =================================================
View                         Content
===========================  =================================================
GDS                          final layout
LEF                          abstract with pins, obstructions and size
Liberty at SS, TT and FF     timing and power model of the block
Netlist                      final Verilog netlist
SPEF                         parasitics of the final layout
SDC                          ``func`` and ``shift`` constraints
Pin order                    Monowai-RCW interface, section 2
===========================  =================================================

The SRAM macros have a typical view only, so every Liberty figure of a path
through an SRAM is an estimate. Apart from the constraints and the pin order,
none of these views has been built yet.
