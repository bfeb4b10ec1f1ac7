.. ===========================================================================
.. runs.rst  Table of flow and sign-off runs
.. ===========================================================================

=====================
Monowai-RCW run table
=====================

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at SS in ``func`` with an ideal clock, 30 ps of
uncertainty and 5% derate unless the row says otherwise. Runs that have no
routing give no overflow or DRC figure.

The runs are listed in the following table.

=======  ===========  =========  ========  ========  =========  ========  ===  ==========
Run      Commit       Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)
=======  ===========  =========  ========  ========  =========  ========  ===  ==========
synth-1  ``a6e06cb``  synthesis  n/a       n/a       n/a        n/a       n/a  29,913
place-1  ``b38ec35``  placement  -1,465.1  -1,407.1  -4.16      n/a       n/a  32,310
place-2  ``b38ec35``  placement  -1,382.9  not kept  -3.35      n/a       n/a  32,310
place-3  ``0596ba6``  placement  -1,172.6  -937.9    -2.96      n/a       n/a  32,507
=======  ===========  =========  ========  ========  =========  ========  ===  ==========

Area is cells and macros at synthesis (synth-1) or at the floorplan. The
hold figure is the worst hold slack in ``func`` at SS with an ideal clock,
since no run has built a clock tree yet. synth-1 is the quick synthesis of
``scripts/synth_check.sh`` at 16 phases with typical libraries. place-1 and
place-2 ran on the working tree on top of ``b38ec35``, whose units were then
being completed. place-2's TNS was not kept.

Records
=======

synth-1: cell count and phase count
-----------------------------------

The first synthesis of the whole design, with all units and macros, gave
141,408 cells against the planned 50,000::

    u_vscale   26,545 cells    u_ref_wr   24,578    u_hscale  21,474
    u_retile   19,027          u_config   12,591    u_track   11,991
    total     141,408 cells, 29,913.1 um2 with the macros

``PHASES`` went from 16 to 8, the lowest the specification allows, which
comes nearest the plan. ORFS synthesis at 8 phases then gave 155,636 cells
on ``b38ec35`` and 157,852 on ``0596ba6``.

place-1 and place-2: the line walker
------------------------------------

The first placement at SS failed setup by 1,465 ps. The worst path ran
through the line walker of the vertical scaler::

    Startpoint: u_vscale.u_lines.a_state[14]
    Endpoint:   u_vscale.u_lines.running[7]
    2405.44   data arrival time
    -1465.11  slack (VIOLATED)

About 60 cells deep, it chained the additions of several ratio multiples
and the line count in one cycle, all built from FAx1 and HAxp5 ripple cells.
place-2 showed the same structure in the horizontal scaler's copy
(``u_hscale.u_lines``, -1,382.9 ps). The walker was split into four stages
(commit ``6426048``), one cycle later, which both scalers absorb. Alone at
SS in RVT its worst path went from -1,069.5 ps to +172.9 ps, and the bench
still passes with every beat at its specified cycle.

place-3: retile address adds
----------------------------

With the walker split, the worst path moved to the retile unit::

    Startpoint: u_retile.sum_offset[0]
    Endpoint:   u_retile.u_desc_fifo.store[0][55]
    -1172.59  slack (VIOLATED)
    tns max -937902.12

This is the 40-bit plane address of a segment, again a ripple chain. The
placement stages run no timing repair yet, so the run also counts paths
that sizing and buffering would fix. Not done: timing repair in placement,
an adder mapping without ripple chains, and pipelining of the 40-bit address
adds.

Testbench: port pacing at ratio 1.0
-----------------------------------

The ratio1 run failed with::

    BENCH FAIL CTU 1 (x 2, y 0, tile 1) took 1773 cycles, the pacing rule gives 1776

Every hand-off to the scalers matched the section 8.1 recurrence, but the
port accepted beats ahead of them: the input stage holds up to three beats.
The model now derives the port times with that room (commit ``1a7c880``),
matching all 9,216 port acceptances of the run, and the specification
states the rule. All eleven runs then passed.

Mutants
-------

The first mutants run caught 25 of 30 (83.3%, bar 85%). Two survivors
changed only the row progress field of ``ERRORS``, which the bench masked.
The bench now reads the whole register as 0 after reset (commit
``2ef6880``), and the next run caught 27 of 30 (90%) and 16 of 20 in
control logic (80%).
