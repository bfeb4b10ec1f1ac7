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
