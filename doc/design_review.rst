.. ===========================================================================
.. design_review.rst  Faults found in the plan and their coverage
.. ===========================================================================

==============================
Monowai-RCW design review
==============================

1 Findings
==========

The plan was reviewed before design work by reading concrete cases through
it. Each finding below gives the failing case, its severity, the fix in the
specification or the reason for none, and the testbench run (``+test=NAME``)
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With a registered AXI ready input held high, the registered W output
       repeats beat 0, so a burst has 17 beats and WLAST comes late.
     - serious
     - Each ready input drives the load enables of its channel's output
       register and two-entry skid buffer directly.
     - ``workload`` (ready held high), ``backpressure`` (random ready). The
       slave model asserts the beat count against AWLEN, WLAST and payload
       held under back-pressure.
   * - 2
     - A commit that arrives after the next picture's first beat, or at the
       picture boundary, changes bases under a picture in flight.
     - serious
     - One commit per picture, two active sets selected by picture parity,
       and the first beat of a picture held until its commit is taken.
     - ``two_pictures`` (late commit, every write inside its own picture's
       regions)
   * - 3
     - A 1,080-line picture has a bottom CTU row of 56 lines, and padding
       lines become taps and are written below the plane.
     - serious
     - Width and height in luma samples, replication of the last real
       column and line, no write outside the planes.
     - ``edges`` (72 by 1,080)
   * - 4
     - A synchronous reset acts only at the next edge, so a beat or an AW can
       be accepted after ``rst_n`` falls.
     - serious
     - ``rec_ready`` cleared at the first edge of reset and the core reset one
       edge later. AXI valid and ready outputs forced low by the asserted
       reset. Fabric ports reset with ``rst_n``.
     - ``reset``
   * - 5
     - After a core reset in the middle of a picture, the back end continues
       that picture and the writer takes it as a new one with a cleared
       configuration.
     - serious
     - Beats are discarded after ``rst_n`` until a picture's first beat, and
       that picture waits for a new commit.
     - ``reset``
   * - 6
     - A width-7 block followed by a raw block needs bits up to 282 of a
       256-bit packing window.
     - serious
     - Packing window of at least 292 bits.
     - ``packer``, model tests of the packer cases
   * - 7
     - With the next picture's bursts always outstanding, an untagged
       scoreboard never sees a picture complete.
     - serious
     - Bursts tagged with picture parity, two scoreboard sets.
     - ``two_pictures``, ``workload`` (two pictures), Murphi model of
       completion
   * - 8
     - At ratio 1.0 the last block of a tile column's line gives six outputs,
       so the input stalls, and the bottom flush needs extra vertical cycles.
     - serious
     - Not met below ratio 1.5, stated as a known limitation with its exact
       cost (specification, section 8). Six lanes would add 16 multipliers
       for one block in 64 and still not cover the flush.
     - ``ratio1`` asserts the cost of every CTU exactly. ``workload`` prints
       ``FIGURE ctu_cycles``, held to 1,536 by the sign-off goal.
   * - 9
     - Single-port retile banks: a drain read meets a staging write about one
       time in three at ratio 1.0.
     - moderate
     - Per-bank arbitration with writes first and read-ahead in the drain.
     - ``backpressure``, ``ratio1``
   * - 10
     - A bottom-right CTU at ratio 1.0 needs 139 words a bank, more than a
       fixed slot of 128.
     - moderate
     - Retile space allocated per segment from a circular pointer over all
       256 rows, and a CTU waits for space.
     - ``ratio1``, ``backpressure``
   * - 11
     - At ratio 4.0 and offset 1.5 a 192-line picture has no line in its
       bottom flush, so no response arrives for it.
     - moderate
     - A CTU that writes nothing counts as complete once every earlier burst
       of its master has its response.
     - ``empty_flush``
   * - 12
     - Display bursts can cross a 4 KiB boundary.
     - moderate
     - Segments split at 4 KiB boundaries.
     - ``packer`` (a segment across 4 KiB). The slave model asserts it in
       every run.
   * - 13
     - A ring reset clears the shadow set while the core's synchronized
       request is still high.
     - moderate
     - Shadow data registers have no reset. The ring reset clears only the
       node, the request and the snapshot.
     - ``ring_reset``
   * - 14
     - Port registers behind gated or early clock branches break the port
       budgets.
     - serious as raised, partly held
     - Port registers ungated and balanced on the main tree.
     - sign-off ``clocks`` check and the skew script, from the first routed
       run
   * - 15
     - The west half of the north strip is crowded.
     - moderate
     - Regions sized from synthesized unit areas, coefficient tables and
       vertical lanes towards the centre.
     - first placed run: density map and layout picture
   * - 16
     - Gate delays were quoted at SLVT. In RVT the filter's carry-save stage
       does not fit.
     - minor
     - Budgets per Vt, carry-save stage in LVT.
     - first placed run with its Vt count

2 Second review
===============

A second reading of the plan found the cases below. Each row gives the case,
the decision and the covering run.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 20

   * - No.
     - Case
     - Decision
     - Covered by
   * - 17
     - A commit pending during a core-only reset is taken after the reset, so
       every later picture is one commit behind.
     - A request raised before the fifth ``clk`` edge after ``rst_n``
       rises, or still pending from before the reset, is acknowledged
       without a copy and counted as dropped. Software commits again.
     - ``reset``
   * - 18
     - ``rec_ready`` gated by the asynchronous reset can fall inside the
       setup window of a decoder that is still running.
     - ``rec_ready`` is a register cleared at the first edge of reset, and
       the core reset starts one edge later.
     - ``reset``
   * - 19
     - Nothing defines where the outputs of a line, a tile column or a
       picture end, so inexact ratios give an extra column or a column
       written twice.
     - Output width and height per class and the first output column of
       tile column 1 are configured. A tile column ends at the next one's
       first column and never by input position.
     - ``phases``, ``workload``
   * - 20
     - After a ring-only reset, software cannot tell whether its pending
       commit was taken.
     - The snapshot carries a count of commits taken, which software
       compares with its own after a ring reset.
     - ``ring_reset``
