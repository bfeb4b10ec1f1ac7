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
synth-2  ``1a390bd``  synthesis  n/a       n/a       n/a        n/a       n/a  27,044
place-4  ``1a390bd``  placement  +6.6      0.0       -4.42      n/a       n/a  29,602
cts-1    ``4af0f0f``  tree       -139.3    -27.8     -155.3     n/a       n/a  31,918
grt-0    ``4af0f0f``  global     n/a       n/a       n/a        27,533    n/a  29,602
grt-1    ``4af0f0f``  global     stopped   stopped   stopped    stopped   n/a  31,918
cts-2    ``a8e2b64``  tree       -111.1    -20.8     -156.2     n/a       n/a  n/a
place-5  ``3048649``  placement  -94.0     -26.7     -5.9       6,800     n/a  29,491
place-6  ``e60edae``  placement  -4.2      -0.005    -4.9       530       n/a  29,521
cts-3    ``e60edae``  tree       -15.2     -0.089    -155.3     n/a       n/a  n/a
cts-4    ``ffa0e38``  tree       +0.3      0.0       -85.5      n/a       n/a  31,752
grt-2    ``11d598a``  global     stopped   stopped   stopped    0         n/a  n/a
grt-3    ``9115e6c``  global     -665.8    -275.4    -494.4     0         n/a  32,065
route-1  ``a8fac26``  detailed   n/a       n/a       n/a        n/a       43k  n/a
grt-4    ``9827a99``  global     -206.1    -21.1     -117.3     0         n/a  n/a
cts-5    ``703a0b2``  tree       +0.3      0.0       -85.5      n/a       n/a  31,752
grt-5    ``703a0b2``  global     -183.0    -16.9     -117.2     0         n/a  n/a
grt-5a   ``91e210d``  global     -189.6    -18.8     +7.5       0         n/a  n/a
grt-5b   ``21e2608``  global     -82.1     -1.2      +10.7      0         n/a  n/a
route-2  ``d66d856``  detailed   n/a       n/a       n/a        n/a       49k  n/a
synth-3  ``cef6131``  synthesis  n/a       n/a       n/a        n/a       n/a  27,161
place-7  ``0592a14``  placement  -11.9     -0.052    -3.5       n/a       n/a  29,638
cts-6    ``0592a14``  tree       +0.9      n/a       -109.3     n/a       n/a  n/a
grt-6    ``0592a14``  global     -120.1    -9.2      -17.4      0         n/a  n/a
route-3  ``7430959``  detailed   -112.7    -19.4     -23.5      n/a       8.7k 32,916
=======  ===========  =========  ========  ========  =========  ========  ===  ==========

Area is cells and macros at synthesis (synth-1), at the floorplan, or after
the stage (cts-1). From cts-1 on, setup is at SS and hold the worst of SS
and FF, with propagated clocks and placement parasitics. Before it, the hold figure is
the worst hold slack in ``func`` at SS with an ideal clock. synth-1 is the quick synthesis of
``scripts/synth_check.sh`` at 16 phases with typical libraries. place-1 and
place-2 ran on the working tree on top of ``b38ec35``, whose units were then
being completed. place-2's TNS was not kept.

Records
=======

route-3: two router iterations, fill and GDS
--------------------------------------------

route-3 continued the flow of place-7 to grt-6 with ``make gds
ROUTE_ITERATIONS=1 ANTENNA_ROUNDS=0`` at 14 threads. The router's
``-droute_end_iter`` counts from 0, so it ran two iterations::

    [INFO DRT-0199]   Number of violations = 54319.
    [INFO DRT-0267] cpu time = 07:30:59, elapsed time = 00:36:14, memory = 45148.62 (MB), peak = 47630.80 (MB)
    [INFO DRT-0199]   Number of violations = 8723.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Metal Spacing      298    146      0   1342      0    324      0     19      0     47      0
    Short                0    311      9    229      1    284      1     14      0     41      0
    eolKeepOut           0   2079      0    393      0    782      0     45      0     30      0
    [INFO DRT-0267] cpu time = 17:28:15, elapsed time = 01:25:52, memory = 44847.56 (MB), peak = 47817.76 (MB)
    Total wire length = 1142086 um.

The stage then stopped at fill with ``[ERROR DPL-0050] No fillers found for
LVTN``: only RVT fillers were listed. ``788f80e`` lists the fillers and
decaps of all three Vts and moves antenna repair and fill into a stage of
their own. The route stage's commands did not change, so its saved
``5_2_route.odb`` stood, and its stamp was rewritten by hand for the new
script. The fill stage placed 199,676 fillers (cells 32,916 um2, 59% of the
core), and check_antennas found no violation. The GDS step then stopped
on the SRAMs, which have no layout in the platform, and left a GDS that
make took as built; ``7430959`` passes the platform's ``GDS_ALLOW_EMPTY``
and deletes a failed stage's output. The SRAM cells are empty in the GDS.

Files of ``7430959`` equal those the stages ran with, except the route
stage's script (the same commands, without the tail that moved to the fill
stage) and one comment of the synthesis script (the netlist was compared
byte for byte).

The full ``signoff run signoff/rcw.toml -j 12 --record`` on route-3 (its
log in ``build/signoff/rcw``) gave, from its own lines::

    FAIL  gatesim      0 of 24 items passed, 433 s
    FAIL  lvs          6 of 7 items passed, 634 s
            fail shorts: 425 shorts: VDD to VSS to _000435_ to _000779_, _094880_ to ring_i_data[1], ...
    FAIL  electrical   0 of 13 items passed, 1072 s
            fail slew/func/SS: 381 pins over; worst u_vscale.t2[15]$_DFFE_PN_/D 0.4121 ns (at most 0.32), ...
            fail capacitance/func/SS: 1 pins over; worst _183862_/Y 25.89 fF (at most 23.04)
    FAIL  slack        35 of 45 items passed, 1090 s
            fail setup/func/SS: -0.11272 ns (at least 0), u_vscale.copy_slot[0]$_SDFF_PP0_/QN to u_vscale.g_bank[0].lc_bank.u_macro/wd_in[119]; 783 of 47431 endpoints miss, by 19.36 ns in all
            fail hold/func/TT: -0.023546 ns (at least 0), rec_data[8] to u_input.slot[0][8]$_DFFE_PP_/D; 67 of 47425 endpoints miss, by 0.4226 ns in all
            fail removal/shift/SS: -0.14598 ns (at least 0), rst_n to u_core_reset.u_stage1/RESETN; 4 of 4 endpoints miss, by 0.3411 ns in all
    FAIL  drc          3 of 16 items passed, 1129 s
            fail rule/M4.AUX.3: 130 of 'M4 may not bend' at (148.40, 45.62) in rcw, ...
    FAIL  ir           0 of 2 items passed, 1214 s
            fail drop/VDD: 6.1636 % (at most 3), 43.1 mV at u_retile.rt_bank_1.u_macro (200.762, 44.064)
            fail drop/VSS: 3.839 % (at most 3), 26.9 mV at u_retile.rt_bank_1.u_macro (200.762, 44.064)
    FAIL  rtl          4 of 6 items passed, 1695 s
            fail outputs: 16 of 446 outputs differ from the RTL: ref_axi_wstrb[0], ...
            fail registers: 12 of 23710 registers' next states differ from the RTL: u_dsp_wr.u_beat_fifo.store[0][16], ...
    FAIL  clocks       13 of 16 items passed, 1795 s
            fail port_skew/func/SS/clk: 0.057216 ns (at most 0.05), u_ref_wr.u_master.aw_out[11]$_DFFE_PP_/CLK at 0.9058, mean 0.8486; 283 of 970 port registers over
            fail slew/func/TT: 157.57 ps (at most 60), u_vscale.block_info[0][21]$_SDFFCE_PN0P_/CLK; 30 of 23034 pins over
    FAIL  structure    6 of 7 items passed, 93 s
            fail constant_output: 33 constant outputs not listed under [[allow]] ...

lock, size, design, placement, bench, grid, coverage, crossings, equiv,
mutants, macros, power, parasitics, corners, exceptions, constrained and
sdc passed; antenna, frozen and rebuilt had nothing to judge.
The routing check failed 30 of its 34 items, the router's own violations
seen again (2,079 end-of-line keep-outs on M2 among them; 3,078 s). goals
passed; levels and faults had nothing to judge; record wrote 14 figures to
``runs/signoff.csv`` (power 65.9 mW on the workload, wire length 1,142,090
um, 117,458 synthesized cells). The run's last line::

    SIGNOFF FAIL rcw (not signed off): 18 passed; failed: gatesim, rtl, structure, routing, ir, drc, lvs, slack, clocks, electrical

The flow's own report of the same database (one extracted
corner) read setup -112.7 ps, TNS -19.4 ns, hold -20.9 ps at FF; ``shift``
+353.3 ps and -99.3 ps.

Every gate-level run failed at time 0 inside the bench, while it loaded
its expected data: Verilator fetched ``image[key]`` ahead of ``exists()``
in one expression, which added the entry with the simulator's start value
(all ones or random in gate-level runs, zero in the RTL run). ``22eb96b``
splits the test; ``signoff run --only bench,gatesim`` on route-3's
netlists then passed bench 16 of 16 and gatesim 24 of 24 (498 s).

The project's scripts on the final database (``make checks``): the scan
shift passed (eight chains of 3,123 and one of 1,167 flops, 23,028 in all,
310 s), the four-state run passed (18 control outputs known for 60
cycles), and the clock report passed at SS, TT and FF with 1,001 of 1,001
port registers ungated. At SS on the extracted wires::

    clk       registers   21864    797.5    905.0    977.5    180.0    833.5    963.7
    clk       SRAMs           9    870.4    877.7    886.4     16.1    870.4    886.4
    clk                  956      +56.2  u_ref_wr.u_master.aw_out[11]$_DFFE_PP_

The layout check failed on utilization alone::

    utilization  59.0% (21068 um2 of 153646 cells and 11611 um2 of 9 macros over 55370 um2 of core)
    vt           RVT 137537 (89.5%), LVT 3051 (2.0%), SLVT 13058 (8.5%) of 153646 placed cells
    FAIL utilization: 59.0%, target 48 to 58%

The structure check's 33 constant outputs are all AXI fields that the
interface fixes or that the display master's short bursts hold at 0.
``0e46990`` lists them, and ``signoff run --only structure`` on route-3
then passed 7 of 7.

The rtl check's 88 RTL registers without a partner are of two kinds,
read from the RTL and a Yosys run of its own. 58 are flops without reset
that are only ever loaded with 1 (the reference master's strobes and their
skid copies, the first and last strobe bits of a display plan, the
header's ``ctu_last``, bit 2 of a segment's row count), which ``opt_dff``
turned into tie cells; every output and register that differed is fed by
one of them, and each is read only after its first load. The other 30 are
bits nobody reads (low sum bits of the vertical lanes, one bit of a source
field). The 58 are listed under ``[[retimed]]``, and ``signoff run --only
rtl`` on route-3 then passed every item but the pending row it made
obsolete (1,157 s)::

    note: behind [[retimed]], and never changed in the random cycles: ref_axi_wstrb[0], ... and 19 more
    note: not a full proof: 135 of 72223 compare points rest on 20000 random cycles (ref_axi_wstrb[0], ...)

Not done in this run: routing to convergence, antenna repair and a timing
ECO.

place-7 to grt-6: the flow of 0592a14
-------------------------------------

These are the stages of ``0592a14`` (synth-3's netlist) from an empty build
folder. The synthesis ran at ``cef6131``, whose script differs from
``0592a14``'s in one comment only; synthesis at ``0592a14`` in a separate
folder gave a byte-identical netlist (``cmp``). place-7's figures are the
placement reports', cts-6's the tree stage's own log lines (setup +0.87 ps,
hold -109.33 ps, both with the constraints read before the tree), and
grt-6's the repair stage's::

    repair_timing -setup:  0* | ... | -163.645 |    -4122.5 |   -25599.1 |    726 | ...g_bank[0].lc_bank.u_macro/wd_in[37]
                        final | ... |  -74.418 |    -4355.3 |    -7910.7 |    234 | u_input.tile_x[1][1]$_DFFE_PP_/D
    hold_fix: 6672 endpoints within 15 ps, 11715 buffers, 258 cut short by setup
    hold_fix: 960 endpoints within 15 ps, 708 buffers, 258 cut short by setup
    worst slack max -120.12
    worst slack min -17.37
    tns max -9173.50

The stage's first form (``21e2608``, setup repair in an incremental route
of its own) stopped on this database in the resizer's first iteration::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net426. The following pins are not covered: wire427/Y .
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (32, 68) usage=65534 limit=3300

and so did a form with both repairs in one incremental route. With buffer
removal off (``6ac0181``) it ran through. Setup at the end is worse than
grt-5b's (-82.1 ps) on 703a0b2's netlist: with their enables as logic, the
input registers' paths (``u_input.tile_x``) join the bank write data among
the worst, and 258 hold endpoints are left short because their setup
slack does not cover a buffer.

route-2: the router's first pass at 8 threads
---------------------------------------------

route-2 ran the route stage of ``d66d856`` on grt-5 at 8 threads. Its
first pass ended after 57 minutes with 49,090 violations, most of them on
M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      497      0   1056      0   2514      0   1545      0    360      0    265      0     12
    Short                0      2   3908    137    900     44   1629     77    587     26    424      8      5
    eolKeepOut           0      0  11517      0   1457      0   2428      0    534      0    194      0     21
    [INFO DRT-0267] cpu time = 07:04:37, elapsed time = 00:57:23, memory = 42461.84 (MB), peak = 43571.67 (MB)
    Total wire length = 1130778 um.

The next iteration reached 20% after 15 minutes at 43.3 GB, with 2 GB in
a swap file that the machine was given during the run. At that pace the
router's 64 iterations would not end within the working day, and the run
was stopped (4,898 s, 45.4 GB at most). Memory does not follow the thread
count: at 30% of the first pass route-1 (14 threads) held 33.8 GB and
route-2 (8 threads) 32.1 GB. The router's region query held 4.7 million
V1 shapes, which are most likely the vias between the stacked M1 and M2
rails; they were not counted separately.

The stage now takes the iteration and antenna round counts from make
(``ROUTE_ITERATIONS``, ``ANTENNA_ROUNDS``, default 64 and 3) and runs at 14
threads; the stamp holds the three settings.

grt-5 to grt-5b: hold fix and setup repair on the global routes
---------------------------------------------------------------

cts-5 and grt-5 are the stages of ``703a0b2`` from an empty build at 8
threads (6 for global routing). The tree came out as cts-4 (+0.3 ps setup,
-85.5 ps hold in ``func``; +283.0 and -82.7 ps in ``shift``). Pin access
and global routing took 17.5 minutes with no overflow, the repair stage 5.3
minutes. The repair stage's own lines::

    [INFO RSZ-0038] Inserted 267 buffers in 141 nets.
    hold_fix: 5902 endpoints within 15 ps, 0 buffers, 5902 cut short by setup
    worst slack max -183.02
    worst slack min -117.16
    tns max -16947.94

No endpoint got a buffer, and every one was cut short by setup. A session
on the same database printed, for ``u_vscale.words[1][264]`` ``SI``::

    vertex_worst_slack_path slack  -1.505670255141922e-9
    get_property slack_max          289.752014
    report_checks -path_delay max   289.75 slack (MET)

``sta::vertex_worst_slack_path`` returns its path before any required time
is known, so its slack was minus the arrival; the trial on cts-4 had run a
max path search first and did not show it. grt-3 lost its hold buffers the
same way. ``91e210d`` reads the pin's ``slack_max`` instead. grt-5a is the
repair stage of that commit run on grt-5's ``5_1_grt.odb`` in a separate
folder (4 threads): 9,118 and 867 buffers, hold from -117.2 to +7.5 ps,
setup from -183.0 to -189.6 ps.

Of the 539 endpoints that then missed setup, 377 were the line-context
banks' write data and 8 their addresses. The worst path starts at the
write slot select ``u_vscale.copy_slot[0]``, fans out through six buffers
and ends in an AO21x1 that drives 19 fF over the macro row::

     1   19.2  304.5  150.8 1917.3 ^ _154144_/Y (AO21x1_ASAP7_75t_R)
                24.0    2.4 2044.4 ^ u_vscale.g_bank[1].lc_bank.u_macro/wd_in[38] (fakeram_256x128)

``21e2608`` runs the resizer's setup repair in an incremental global route
ahead of the hold fix. grt-5b is that stage on the same ``5_1_grt.odb`` (4
threads, 18 minutes)::

    0*    |       0 |       0 |        0 |      0 |     0 |    +0.0% | -183.021 | ... |    483 | ...lc_bank.u_macro/wd_in[...
    final |      51 |     849 |       83 |      0 |    69 |    +0.0% |  -74.274 | ... |     20 | u_vscale.g_bank[3].lc_bank.u_macro/wd_in[92]
    hold_fix: 5914 endpoints within 15 ps, 9130 buffers, 8 cut short by setup
    hold_fix: 848 endpoints within 15 ps, 839 buffers, 9 cut short by setup
    worst slack max -82.09
    worst slack min 10.70
    tns max -1150.28

The 20 endpoints left are all bank write data behind the one select. Not
done: a copy of the select register for each bank, which is an RTL change.

synth-3: port registers off the synthesis clock gates
-----------------------------------------------------

The clock report (``scripts/clock_report.tcl``) on cts-4's database, at
SS, TT and FF, each corner in its own session, failed at every corner::

    clock report: 97 functional inputs, 446 outputs, 609 port registers (243 from inputs, 372 to outputs)
    clock report: 112 of 609 port registers ungated

The 497 gated ones sit behind seven gates that the clock gating pass of
synthesis had inserted: ``w_out`` of both masters (145 and 129), the input
``slot`` (68 and 68), ``aw_out`` of both masters (40 and 39) and the ring's
``access_addr`` (8). Their arrivals at SS were still within 18.7 ps of the
mean, so the balance had hidden it; the floorplan's rule is that they are
ungated. ``cef6131`` gives the flops next to the functional ports'
combinational cones their enables back as logic before clock gating.
synth-3 has 259 gates from the pass (270 before) and 27,160.6 um2 of cells
and macros (27,044.0). The tree on it, with the stage's own log::

    clock_balance: clk after balance 21873 sinks, arrival 888.6 (min) 940.9 (1%) 960.4 (median) 977.6 (max) ps at SS
    worst slack max 0.87
    worst slack min -109.33

and the clock report at SS on that database::

    clock report: 97 functional inputs, 446 outputs, 1001 port registers (988 from inputs, 372 to outputs)
    clk       registers   21864    890.3    961.4    984.9     94.6    939.4    978.7
    clk                  956      -21.4  u_dsp_wr.u_master.w_out[39]$_DFFE_PP_
    clock report: 1001 of 1001 port registers ungated
    clock report SS passed

The cones are found by whole wires, so 1,001 flops count as port
registers where 609 did. The TT and FF corners of the report were not run
on this database.

grt-4: M5 to M7 left whole in global routing (trial)
----------------------------------------------------

grt-3's detours all cross the macro row. The line-context banks block M1 to
M4, so a net that crosses one has M5 to M7 alone, and M5 there is shared
with the banks' straps every 2.7 um; the stage reduced M4 to M7 by 20%.
grt-4 ran the global route stage in a trial session on cts-4's database
with M5 to M7 at 0 and M4 kept at 0.20, the settings that ``9827a99`` then
committed. It finished with no overflow (the route stops on overflow
otherwise) in about 18 minutes at 6 threads, pin access included, against
34 minutes for the same commands with the old settings. Guides against pin
boxes of the 4,812 clock nets (odb script)::

    grt-3   guide length 155,401 um, pin boxes 62,428 um, 30 nets over 3x + 20 um, worst 532 um for 147 um
    grt-4   guide length 149,140 um, pin boxes 62,428 um,  9 nets over 3x + 20 um, worst 116 um for  31 um

On the raw global routes, with the constraints read on the estimates::

    worst slack max -206.05   (u_vscale.g_bank[1].lc_bank.u_macro/wd_in[38])
    worst slack min -117.26   (u_vscale.words[1][264]$_DFFE_PP_/SI from scan_in[3])
    tns max -21073.94

against -632.8 ps setup (grt-2, before repair) and -494.4 ps hold (grt-3).
The hold miss left is the port input of cts-4, which the hold fix at the
failing pins mends. The write data of the line-context banks still miss
setup by up to 206 ps. Not run on grt-4: the repair stage, detailed
routing and anything after.

route-1: detailed routing runs out of memory
--------------------------------------------

route-1 ran the route stage on grt-3 at 14 threads. Pin access took under
5 minutes; the first pass of the router then reported, from the stage's
output::

    Completing 10% with 0 violations.       elapsed time = 00:01:30, memory = 15700.80 (MB)
    Completing 30% with 16879 violations.   elapsed time = 00:05:11, memory = 33758.27 (MB)
    Completing 60% with 31963 violations.   elapsed time = 00:15:19, memory = 38973.86 (MB)
    Completing 90% with 43012 violations.   elapsed time = 00:32:39, memory = 44589.25 (MB)
    Command terminated by signal 9
    openroad ... flow/detail_route.tcl: 2524.04 s, 48987912 KB

The kernel's out-of-memory killer stopped it at 49 GB, on a machine of
48 GB.

``signoff run --early`` on grt-3's database (``build/signoff/early-grt``)
passed lock, placement, exceptions, constrained and sdc (140,607 cells on
their rows, 95,650 timed endpoints), so the branch-balance and hold buffers
leave the constraints and taps as they were at placement. No detailed route, GDS or full sign-off run exists from this run.
The route stage now runs at 8 threads. The 43,012 violations of the first
pass are the same picture as grt-3 from the router's side: its guides
detour clock leaves and the line-context banks' write data around the
macros (grt-3), and the router's memory grows with its markers. A route at
8 threads has not been tried.

grt-2 and grt-3: global routes that detour the clock leaves
-----------------------------------------------------------

grt-2 ran the global route stage of ``11d598a`` on cts-4. Global routing
converged with no overflow after 28 of 50 extra iterations, in 22 minutes::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        883683   429266     48.58%       0 /  0 /  0
    M4       1231752   544282     44.19%       0 /  0 /  0
    M6       1055964   354198     33.54%       0 /  0 /  0
    Total    6889025  2236915     32.47%       0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1572386 um

Its repairs did not pay. On the global routes setup repair went from
-632.8 to -548.6 ps in 14 minutes (1,450 endpoints, the worst at the
line-context banks' ``wd_in``), and hold repair, starting from -494.3 ps
(5,868 endpoints), had not finished its first pass after 35 minutes. The
stage was stopped.

grt-3 splits the stage: ``5_1_grt.odb`` holds pin access and the global
route, ``flow/grt_repair.tcl`` repairs slew and capacitance and leaves hold
to ``flow/hold_fix.tcl``. In this run ``5_1_grt.odb`` is the database that a
trial session wrote with the same commands as ``flow/global_route.tcl`` at 6
threads on the cts-4 database. The stage of ``9115e6c`` was then run on its
own, from a separate checkout at that commit with a copy of cts-4's
database, and wrote a byte-identical ``5_1_grt.odb`` (``cmp`` found no
difference; 1,573,020 guides in both). ``flow/grt_repair.tcl`` then ran as a
stage::

    [INFO RSZ-0038] Inserted 1509 buffers in 652 nets.
    hold_fix: 7497 endpoints within 15 ps, 0 buffers, 7497 cut short by setup
    hold_fix: 7497 endpoints within 15 ps, 0 buffers, 7497 cut short by setup
    worst slack max -665.78
    worst slack min -494.44
    tns max -275456.78

The worst hold path shows why every chain was cut short: the capture
register's clock arrives with 900.9 ps of slew and 300.2 ps of wire delay
at the end of the leaf net ``clknet_4_1__leaf__111107_``, which gives the
register a 122.5 ps hold time and leaves it no setup slack either::

    7   66.11   29.61   42.76 1122.21 ^ clkbuf_4_1__f__111107_/Y (BUFx12_ASAP7_75t_R)
               900.93  300.20 1422.42 ^ u_vscale.words[1][27]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)

That leaf's eight pins lie within x = 88.9 to 153.7 um and y = 23.9 to
30.6 um, but its guides in ``5_1_grt.odb`` run 56 um on M2 and 133 um on M3
(read with an odb script), vertical wire on a net that spans 7 um
vertically: the congestion iterations rerouted the clock leaves around
crowded gcells, on the lower layers, although clocks are given M4 to M7. A
ring_clk leaf shows the same (36 fF, 220 ps of slew at its last register),
and the line-context banks' write data nets the same on the signal side
(``_154245_/Y`` driving 67.5 fF with 1,100 ps of slew into
``g_bank[1]`` ``wd_in[18]``). These routes went on to detailed routing
unchanged, so that every check runs once on a routed layout.

Whether the tree builder's clustering makes these leaves wide was tried in
a trial session (not a stage): the clock tree stage of ``9115e6c`` with
``-sink_clustering_max_diameter 25`` added. The pin boxes of the register
leaf nets, read with an odb script, came out the same::

    cts-4   register leaf nets 2704, hpwl over 40 um: 61, over 80 um: 5
    trial   register leaf nets 2001, hpwl over 40 um: 71, over 80 um: 6
            clknet_4_1__leaf__111110_  hpwl 147 um, 5 pins (in both)

So the leaves are wide because the registers of one gate lie far apart:
the 120 registers behind each of ``_111107_`` to ``_111112_``
(``u_vscale.words[*]``) are spread along the macro row, in the channels of
several line-context banks, and any leaf that joins them crosses a bank.
The banks block M1 to M4, and their own M5 straps stand every 2.7 um, so a
clock leaf can cross one only on M6 or M7. The trial's setup (+0.8 ps) and
hold (-95.4 ps) after the stage were close to cts-4's, and it was not kept. Not done in
this run: routing the clock nets before the signals or with a rule of
their own, and relieving the crowded gcells that the extra iterations
route around.

cts-4: branch balance after the tree
------------------------------------

cts-4 built the tree on place-6's placement (rebuilt from a clean build
directory at 8 threads, with place-6's figures: -4.2 ps setup, -4.7 ps TNS,
-4.9 ps hold in ``func``; +283.3 and -3.1 ps in ``shift``). A dump of every
sink's clock arrival on the tree before any repair, at SS with placement
parasitics, showed what cts-1 to cts-3 had left::

    clk       21,873 sinks  758 to 935 ps   (ring_clk 1,170 sinks, 318 to 358 ps)
    early:    clknet_leaf_*__111204_  758 ps   (a gated branch of 583 registers)
    late:     clknet_leaf_*_clk_regs  935 ps   (ungated, behind 16 delay buffers)

The tree builder takes the 131 clock gates on ``clk`` as macro sinks and
pads the register tree with a chain of BUFx12 to match them as a whole,
so the gated branches land anywhere below the padded registers. A scan
chain that steps from an early branch to a late one then misses hold by the
difference. The stage now runs ``flow/clock_balance.tcl`` between the tree
and the repairs: it walks each clock from its port and puts BUFx2 chains
ahead of every branch whose latest sink is early, as high in the tree as it
can. From the stage log::

    clock_balance: clk 452 delay buffers inserted
    clock_balance: clk 415 delay buffers inserted
    clock_balance: clk after balance 21873 sinks, arrival 822.0 (min) 917.4 (1%) 930.8 (median) 952.3 (max) ps at SS
    clock_balance: ring_clk after balance 1170 sinks, arrival 337.4 (min) 338.2 (1%) 349.3 (median) 355.9 (max) ps at SS
    repair_timing -setup:  0* | ... | -170.387 | ... | 1047 | _204182_/ENA
                        final | ... |    9.707 | ... |    1 | u_vscale.g_bank[0].lc_bank.u_macro/wd_in[36]
    repair_timing -hold:   0  | ... | -116.610 | -73800.461 | u_vscale.words[1][264]$_DFFE_PP_/SI
                        final | ... |  -89.061 | -21841.551 | u_vscale.words[1][264]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 4450 hold buffers.

The stage's report (``4_cts_func_setup.rpt``, constraints read again on the
estimates) gives setup +0.3 ps and TNS 0 at SS, hold -85.5 ps; ``shift``
+283.0 ps and -82.7 ps. Area is 31,752 um2 (57%).

The hold that is left is not between branches any more. The worst endpoint
is a scan input fed from ``scan_in[3]``: the port's delay counts from the
mean arrival at the early derate and the register's clock at the late one,
so 5% of a 930 ps insertion on each side costs about 90 ps at SS. The
resizer put one buffer there and stopped: it takes back a hold buffer
whenever the driver's setup slack falls, and on a driver that also feeds
near-critical logic (``u_ref_wr.u_master.done_tag[*]`` into
``u_dsp_wr.seg_*`` scan inputs) any buffer does. A trial session on the
cts-4 database, not a flow stage, ran ``flow/hold_fix.tcl``, which puts the
chain at the failing pin alone, cut short by that pin's own setup slack::

    hold_fix: 5688 endpoints within 15 ps, 9075 buffers, 6 cut short by setup
    worst slack min 7.81
    hold_fix: 752 endpoints within 15 ps, 746 buffers, 6 cut short by setup
    worst slack min 11.89
    worst slack max -7.58

The global route stage now runs it after the resizer. The insertion delay
itself, about 930 ps at SS and 500 ps at FF through two levels of clock
gates, is not reduced by this run.

grt-0 and grt-1: overflow at the line-context banks
---------------------------------------------------

grt-1 ran the global route stage on cts-1. Its first pass left overflow,
and after 19 of 50 extra iterations, about an hour, it had not cleared, so
it was stopped. grt-0 routed the placed database of place-4 globally with
the same layer adjustments, three congestion iterations and congestion
allowed (``make congestion``), to see where::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        883906   365731     41.38%       3 /  0 /  1685
    M4       1231547   534298     43.38%       7 /  0 / 18853
    M6       1055964   334358     31.66%       4 /  0 /  6984
    Total    6890363  1973217     28.64%      16 /  3 / 27533

The congestion report lists 10,002 gcells with 21,361 of that overflow.
Summed by 20 um bins (``scripts/congestion_map.py``), every one lies between x = 40 and
140 um and below y = 100 um, which is the west half of the macro row: the
four line-context banks and their two pin channels. The retile banks, laid
the same way on the east half, show none. Each shared channel 12 um wide
takes the read data, write data and mask pins of two 256x128 banks, and the
nets leave it towards the scalers spread above.

place-5 placed the design with each line-context bank in R0 and a pin
channel of its own, which halves the pins in each channel for 24 um more of
row width. ``make congestion`` then gave::

    M2   398    M4   5047    M6   1326    Total   6800

a quarter of grt-0's overflow, still all over the line-context banks::

      60     0    46   305   743   190     3     0
      40     0    83   267   304    93    42     0
      20     0   314   957   408    75    16     0
       0     0   332  1056  1216   154    36     0
             0    20    40    60    80   100   120

The placed setup slack at SS fell from +6.6 ps to -94.0 ps (TNS -26.7 ns),
again at the vertical scaler's tap registers, whose logic now spreads
further west. The picture of place-5 shows every line-context channel
filled with cells.

place-6 keeps global placement out of the line-context channels with a
soft blockage over each, so that only repair and legalization put cells
there. The same quick global route gave::

    M2   2    M4   322    M6   204    Total   530

      40     0     0     0     0     8     0   203     0     5
      20     0     0     0     0     0     0   114     0     0
       0     0     0     0     0     0     0   142     0     0
             0    20    40    60    80   100   120   140   160

The rest lies at x = 120 to 140 um, between line-context bank 3 and the
centre channel. The placed setup slack came back to -4.2 ps (TNS -4.7 ps),
with hold at -4.9 ps. In ``shift`` setup is +283.3 ps and hold -3.1 ps.

cts-3 built the tree on place-6 with the stage of ``a8e2b64``. From its
stage log::

    repair_timing -setup:  0* | ... | -239.053 | ... | 1371 | _204182_/ENA
                        final | ... |  -15.175 | ... |   65 | u_vscale.g_bank[2].lc_bank.u_macro/wd_in[97]
    repair_timing -hold:   0  | ... | -180.641 | -190486.203 | u_config.cfg_set0[462]/SI
                        final | ... | -155.345 |  -55489.691 | u_config.cfg_set0[462]/SI
    [INFO RSZ-0032] Inserted 7843 hold buffers.
    worst slack max -15.17, tns max -89.10

Setup after the tree is 96 ps better than cts-2's on place-4. Hold is
still left at -155 ps on scan inputs between gated branches, and no report
or picture of cts-3 was run.
That report gives the scan enable a 40% budget on both clocks and takes
neither copy as a crossing: with a false path from the port instead, the
flow's constraint check found the 271 clock-gate test enables unconstrained. Not done: the global route stage with all its
congestion iterations on this placement, and the fanout of ``pass_index``
and the tap window select, which lead cts-1 and cts-2.

cts-1 and cts-2: clock tree and repair at two corners
-----------------------------------------------------

The first tree was built on place-4 with the SRAM clock pins taken off and
hung on the register tree afterwards, then repaired at SS and FF. The first
two tries were stopped. With ``scan_en`` and ``test_mode`` free, setup
repair saw 31,001 misses from the scan enable's input delay into every SE
pin, and the reset bypass put the reset pins' 1 ns crossing bound on every
reset-gated output (``ring_o_valid`` at -4,395 ps). The stage now keeps
``test_mode`` low and frees only ``scan_en``, with no path from the port
itself repaired, and buffers its net after the tree::

    repair_timing -setup:  0* | ... | -267.977 | ... | 1283 | u_vscale.g_lane[1].u_lane.tap_q[26]
                        final | ... | -138.847 | ... | 1158 | u_vscale.g_lane[3].u_lane.tap_q[3]
    repair_timing -hold:   0  | ... | -180.567 | -160506.141 | u_config.cfg_set1[218]/SI
                        final | ... | -156.215 |  -48518.695 | u_config.cfg_set1[218]/SI
    [INFO RSZ-0032] Inserted 15097 hold buffers.

The worst setup path shows the cause::

    u_dp_gate.u_icg/GCLK ... delaybuf_50_clk ... delaybuf_53_clk     482.97
    clkbuf_5_16__f_dp_clk_regs/Y  (9 loads, 54.87 fF)                  751.92
    u_vscale.pass_index/CLK       (slew 336.06)                         861.71
    ... pass_index to the tap window multiplexer ...
    u_vscale.g_lane[3].u_lane.tap_q[3]/D                              1726.11
    capture clock through u_dp_gate and a synthesized gate            1599.83
    slack                                                              -139.25

The launching register sits on the net where the flow had hung a 25 fF
SRAM clock pin, and the tree added four delay buffers to that branch, so it
is clocked 262 ps after the register it feeds. Register arrivals of ``clk``
spread from 640 to 857 ps at SS (mean 768 ps), and those of ``ring_clk``
from 318 to 343 ps. With balanced clocks the data path of 864 ps would
meet. ``report_clock_skew`` gives 639 ps for ``clk``, but that figure pairs
a register with the clock pin of the datapath gate and is not a register
spread. A second tree with ``-balance_levels`` gave the same figures to the
picosecond, so level balancing is not the cause.

The hold misses are on scan inputs between neighbours on different gated
branches, for example a ``tile_data`` flop clocked at 378 ps and
``pass_index`` at 521 ps at FF.

cts-2 gave each SRAM a clock buffer of its own, driven from the input of
the leaf buffer of its nearest register, so that no leaf carries an SRAM
pin. The effect, from both stage logs, is given in the following table.

=================================  =========  =========
Figure                             cts-1      cts-2
=================================  =========  =========
Setup before repair (ps)           -268.0     -176.2
Endpoints failing setup            1,283      751
Setup after repair (ps)            -138.8     -111.1
Setup TNS after repair (ns)        -26.8      -20.8
Hold before repair (ps)            -180.6     -180.6
Hold buffers                       15,097     14,111
Hold after repair (ps)             -156.2     -156.2
=================================  =========  =========

cts-2's figures are from the stage log, since its database was replaced
by place-5 before a report was run. Not done: a check of the tree's delay
buffers on the ungated branch, and a fanout copy of ``pass_index``.

The XOR, XNOR and half-adder cells of the platform's fast SIMPLE library
have arcs that the slow library lacks (STA-1111), so those arcs are read at
one corner only.

synth-2 and place-4: clock gating, carry map and timing repair
--------------------------------------------------------------

Three causes made place-3 large and slow. The platform's adder map built
every addition as a ripple chain of FAx1 and HAxp5 cells. ASAP7 has no flop
with a load enable, so each of the 22,300 enabled flops carried its own
hold multiplexer. The placement stages ran no timing repair.

The flow now runs its own Yosys script. Adders go through the Kogge-Stone
carry map, and each bank of four or more flops with one enable gets an
ICGx1 (``clockgate``), after ``dfflegalize`` has moved a synchronous clear
under the enable. The scan swap joins every gate's test enable to
``scan_en``. Placement repairs timing at SS after ``repair_design``, and may
use LVT and SLVT cells there::

    synth_stat:  116330 cells, 23030 DFFHQNx1, 271 ICGx1, chip area 27044.0
    repair_timing:  0* | ... | -697.970 | ... | 1477 | u_vscale.g_lane[0].u_lane.tap_q[18]
                final | ... |    3.669 | ... |   83 | u_vscale.g_bank[3].lc_bank.u_macro/wd_in[101]
    3_place func: setup WNS 6.6 ps, TNS 0.0 ps
    3_place shift: setup WNS 304.8 ps, TNS 0.0 ps

The shift figure was reported again on the same database with the report
scripts of commit ``a8e2b64``, which leave the constant scan enable untimed
as sign-off does. Before that, a path from ``scan_en`` to a ``ring_clk``
gate's test enable read -6,137.4 ps under the crossing bound.

The effect is given in the following table.

=======================  =========  =========
Figure                   place-3    place-4
=======================  =========  =========
Synthesized cells        157,852    116,330
Cells and macros (um2)   30,342     27,044
Placed WNS (ps)          -1,172.6   +6.6
Placed TNS (ns)          -937.9     0.0
Die (um)                 319.68 x   303.264 x
                         199.80     189.540
=======================  =========  =========

The first try of place-4 used timing-driven global placement. Its virtual
repair took about ten minutes for each of its passes at this size, so it
was stopped and the placement is routability-driven only. A second try
failed the legality check, because a reset synchronizer flop fixed at the
north edge overlapped a tap cell of the new outline (DPL-0033). The flop now
steps over the taps of its row. With the scan enable held at 0, its net
still drove 692 clock-gate pins unbuffered in placement, which the tree
stage repairs.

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
