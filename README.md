# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-11b (`33241af`)](runs/final.png)

## Status

The RTL is complete at full size, with every unit and all nine macros and
`PHASES` = 8. It was frozen at commit `6426048` and has changed twice
since, each time for a reason from a report (section RTL freeze). The
design is not signed off, and release 1.0 has not been made.

The latest full flow run is route-12: `make signoff` from an empty build
folder on a clean clone of `b4690ec`, which make took up again twice on
later commits whose changes were to the ECO stage and the records only
(`8310b35`, then `ad7f357` before the ECO stage and `f29b793`). Every
stage ran, from synthesis through detailed routing, the ECO stage and its
own route, the leakage recovery, the final stage, the views and the tree
figures, and the project's scripts all passed on its final database. Its
`signoff run --record` was cut off with its machine after the mutants
check and before any verdict, and the build folder was lost, so route-12
has no sign-off figure. The figures below name their run, and every
sign-off figure still comes from route-11b (`33241af`, route-11's
database without the ECO stage), whose verdict was `SIGNOFF FAIL rcw (not
signed off): 20 passed; failed: rtl, routing, drc, lvs, clocks, record;
open: slack, electrical`.

What route-12 measured (runs/runs.rst, route-12):

- Setup at SS in `func` is open. On the extracted wires of the detailed
  route it was -69.4 ps (TNS -7.97 ns). The ECO stage repaired it to
  +9.9 ps on its own estimates, and after the ECO's route it read
  -20.4 ps, -20.5 ps after the leakage recovery. The ECO's repair timed the
  nets it changed on wire-load estimates, so its 10 ps of margin did not
  cover their routes. Hold is at least +10.2 ps at SS, TT and FF in both
  modes.
- Slew: the ECO stage repaired the 22 slew pins of the extracted wires on
  its estimates; no sign-off run has read the routed result.
- Detailed routing converged with 0 violations after nine passes (6,519
  s, peak 43.1 GB in the router's own count, 45.3 GB in use on the
  machine), and the ECO's route after five passes (3,396 s, 43.3 GB). No
  antenna violation remained.
- The clock tree: mean `clk` register arrival at SS 503.5 ps with a spread
  of 70.3 ps on the final wires (route-6: 976.0 and 110.6 ps), and 1,054
  hold buffers (route-6: 24,133).
- The leakage recovery: SLVT from 9.9% to 2.3% and RVT from 82.4% to
  90.9% of 136,372 placed cells, standard-cell leakage at TT from 0.1717
  to 0.0769 mW, setup at SS -20.4 to -20.5 ps and no hold check worse.
- The project's scripts on the final database: scan shift (8 chains,
  23,111 flops, 3,179 shift cycles), four-state, the layout check (57.4%
  of the core), the clock report at SS, TT and FF (1,001 port registers
  ungated) and the views check (66 ports, 565 pins) all pass.

Three fixes for route-11b's failed checks were in route-12 and have not
yet been judged by a sign-off run: synthesis with `-nordff`, so that
every flop keeps its RTL name (rtl), the GDS streamed from a DEF whose
extended segments are written apart (lvs, which passed with it on
route-11b's database in `signoff run --only lvs`), and a BUFx4 at the end
of each balance chain that drives three or more sinks (clock slew). The
routing and drc checks failed on route-11b because its leakage stage
dropped the router's patches, which `c340910` fixed before route-12.

Closed:

- All twelve testbench runs pass on the RTL (16 items), the mutants check
  catches 28 of 30 over all modules (93.3%) and 20 of 20 in control logic,
  and coverage is 99.6% of lines and 99.0% of branches (`signoff run
  --only` on `5db7c16`; the mutants again in route-12's lost run). The
  two surviving mutants change nothing at the ports, for the reasons given
  in the verification document, section 6.
- Synthesis gives 120,392 cells (synth-6), within the size check's
  150,000.
- Hold and removal at every corner in both modes, IR drop, gate-level
  runs, crossings, equivalence, structure, macros, the grid and the
  constraint checks, in route-11b's sign-off run.
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Setup at SS: -20.4 ps after the ECO's route (route-12). The next fix
  is to time the ECO's changed nets on their global routes rather than on
  wire-load estimates, or a second ECO round on the extracted ECO routes.
- Every check that route-11b failed (rtl, routing, drc, lvs, clocks,
  record, electrical) until a sign-off run reads a database with the
  fixes above.
- Router memory is closed in the flow but not yet in a finished
  `make signoff`: route-13 (`5fa1800`, one V1 cut per 0.54 um on the M1
  to M2 rail vias, 291,873 cuts against 4,350,815) routed the same wires
  as route-12 with a router peak of 32.1 GB against 43.1 GB, in 2,491 s
  against 6,519 s, on a 48 GB machine without swap (runs/runs.rst,
  route-13). It was stopped after its leakage stage.
- route-13's ECO with the changed nets on placement estimates gave -27.7
  ps at SS after its route, worse than route-12's -20.4 ps, so `6c8d8df`
  returned the ECO to route-12's session. The worst paths are the
  line-context banks' write data from `u_vscale.word_slot[0]`.
- The ECO stage's segmentation fault with jemalloc at 14 threads is in
  OpenROAD, and its cause has not been found; the repair session runs
  without jemalloc.
- Release 1.0: the release run needs a sign-off run with `--record` on
  the same build first (the command takes `--record` and `--release`
  only in separate runs), and neither has finished. The two extra drc
  seeds on the release database have not been run.
- The hand-off views exist from route-12's final database and pass their
  check against the pin order. That database is not signed off, and it
  was lost with the machine, so `make signoff` must rebuild them.
- The block is flat. It has no hierarchy, so the flat timing across a
  hierarchy that a partitioned design needs has nothing to cover here.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

## Targets and results

The following table gives each target against its measured figure. Flow
figures come from route-12 (`b4690ec`, with the ECO stage of `ad7f357`),
and sign-off figures from route-11b's full `signoff run` on `33241af`
(route-11's routed database with the leakage recovery and without the ECO
stage), the last that finished.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup -20.4 ps at SS in `func` after the ECO's route, -20.5 ps after the leakage recovery (flow timing on extracted wires); sign-off: -71.8 ps on 431 endpoints without the ECO | route-12, `f29b793`; route-11b sign-off, `33241af` | open |
| Core clock, global route | WNS within 50 ps at SS | -13.7 ps, TNS -0.058 ns, propagated clocks | grt-15, `b4690ec` | met |
| Hold | closed at every corner | at least +10.2 ps at SS, TT and FF in `func` and `shift` (flow timing); met in sign-off | route-12, `f29b793`; route-11b sign-off, `33241af` | met |
| Routability | no overflow at global routing | 0 overflow | route-12, `b4690ec` | met |
| Detailed routing | no violation | the router: 0 violations after nine passes, and after five in the ECO's route; the routing check on route-11b: 31,324 Min_Area and spacing markers from dropped patches (fixed in `c340910`, not yet checked) | route-12, `f29b793`; route-11b sign-off, `33241af` | open |
| Shift mode | 100 MHz, both clocks | setup +293.6 ps, hold +10.2 ps at FF after the leakage recovery; met in sign-off | route-12, `f29b793`; route-11b sign-off | met |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-11b sign-off, `33241af` | met |
| Clock insertion (closure goal) | mean `clk` arrival at most about 550 ps at SS, spread no wider than route-6's | SS 471.8 / 503.5 / 542.0 ps (min, mean, max), spread 70.3 ps; TT 345.9 / 370.7 / 402.4 ps (56.5); FF 273.7 / 294.8 / 323.4 ps (49.7); route-6: 976.0 ps mean, spread 110.6 ps at SS | route-12 final wires, `f29b793` | met |
| Hold buffers (closure goal) | under half of route-6's 24,133 after global routing | 1,041 after global routing (41 at SRAM inputs, 534 between registers, 133 at ports, 333 elsewhere), 1,054 on the final wires | grt-15, route-12 | met |
| Port registers | ungated, near the mean arrival | 1,001 of 1,001 ungated (clock report); port skew passes at SS, TT and FF against 50 ps in sign-off | route-12; route-11b sign-off | met |
| Clock slew | at most 60 ps at TT | 68.9 ps on 7 `ring_clk` register pins behind a BUFx2 balance buffer (BUFx4 since `b4690ec`, not yet checked) | route-11b sign-off, `33241af` | open |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes (21 of 21) | route-11b sign-off, `33241af` | met |
| Port buffers | sign-off's electrical check: a buffer at each port that meets logic | port_buffers passes | route-11b sign-off, `33241af` | met |
| Power | on the workload at 1.0 GHz | 70.78 mW at TT, an estimate: the SRAMs count at the limits file's figures | route-11b sign-off, `33241af` | measured |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-11b sign-off (bench), `33241af` | met |
| Slew and capacitance | Liberty and SDC limits | sign-off: 37 pins over 320 ps at SS (worst 379.7 ps), 1 pin over 23.04 fF; route-12's ECO repaired its 22 slew pins on estimates, routed result not checked | route-11b sign-off; route-12 | open |
| Layout against GDS | every wire of the database in the GDS | 20 M2 pieces missing on route-11b; 0 missing with the split DEF (`6e4645f`) in `signoff run --only lvs` on route-11b's database | route-11b sign-off, `33241af` | open |
| Outline | 1.6:1 at 53%, layout check at most 58% of the core | die 303.264 by 189.540 um (57,480.7 um2); 57.4% of the core in the layout script | route-12, `f29b793` | met |
| Signal layers | M1 to M7 | signal wires on M1 to M7 only, supplies on M8 and M9 | route-6, `2775a82` | met |
| Static IR drop | at most 3% per rail | VDD 2.28%, VSS 2.17% | route-11b sign-off, `33241af` | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 90.9%, LVT 6.8%, SLVT 2.3% of 136,372 placed cells, after the leakage recovery | route-12, `f29b793` | met |
| Leakage | recovered with every target held | standard cells at TT 0.1717 to 0.0769 mW, at SS 1.2888 to 0.7327 mW; setup at SS was already open | route-12, `f29b793` | measured |
| Router memory | a fresh 48 GB machine, no step by hand | router peak 32.1 GB, 32.7 GB in use on the machine, no swap (route-12: 43.1 GB) | route-13, `5fa1800` | met in the flow; no full `make signoff` has finished with it |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 120,392 | synth-6, `b4690ec` | met |
| Gate-level runs | every run on both netlists | 24 of 24 | route-11b sign-off, `33241af` | met |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 100% | `signoff run --only` on `5db7c16` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 99.0% | `signoff run --only` on `5db7c16`; route-11b | met |

## RTL freeze

The RTL was frozen at commit `6426048`. The flow of commit `1a390bd`
synthesized it to 116,330 cells, whose cells and macros took 28,960.7 um2
at the floorplan. At 53% utilization and 1.6:1 with the long edge north,
that gave a die of 303.264 by 189.540 um, a die_area_um2 of 57,480.7, and a
core of 298.944 by 185.220 um. The derivation is in the budgets document,
section 4. The outline is a constant of `flow/floorplan.tcl` and of the
limits, and `scripts/check_layout.py` holds every later database to it.

Two changes to the RTL have been made since, each for a reason from a
report. route-6's sign-off found setup at SS short by 85.4 ps on 526
endpoints, all from `u_vscale.copy_slot[0]` to the write data of the four
line-context banks. Synthesis had merged the write slot with
`copy_slot[0]` and `read_slot`, and that one register drove 4 x 128 AO21
cells through about eight levels of buffers. At `c63fd15` each bank
registered its own write slot and selects, computed a cycle early, and
formed its own write word from both slots. That took synthesis from
117,458 cells and 27,161 um2 to 130,978 cells and 28,454 um2 (synth-4),
and route-8's global route then held 59.8% of the core, over the layout
check's 58%. At `5db7c16` the three write words are formed once again,
each with its own registered copy of the slot and column selects, and
each bank registers its word index, row and enable. Every write still
happens in the cycle after the block's last beat. Synthesis gives 120,175
cells and 27,451.9 um2 (synth-5). On `5db7c16` the testbench passes 16 of
16 items, and the mutants check catches 28 of 30 and 20 of 20 with
lines at 99.6% and branches at 99.0% (`signoff run --only`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rcw` |
| `tb/` | self-checking top-level testbench and SRAM simulation models |
| `model/` | bit-exact Python reference model, case generator, Murphi models |
| `tests/` | model tests and the generated test cases (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the own OpenROAD stages |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/` | lint, synthesis check, scan shift, four-state and layout checks |
| `doc/` | specification, interface, budgets, floorplan, integration, verification, design review |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator 5,
Icarus Verilog, Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, KLayout, Python 3.11 with numpy and pytest, and
rumur for `make model`, and jemalloc (Debian's `libjemalloc2`), which the
route and fill stages preload. Only a `signoff` run that ends in SIGNOFF PASS is a
sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench under `signoff`, flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make test` | model tests and the testbench only |
| `make model` | the Murphi models of completion (outside CI) |
| `make synth floorplan place cts grt route eco leak final gds` | the flow stages, each saving a database in `build/flow/` and rerun when the content of its inputs changes; `ROUTE_ITERATIONS` (default 64) and `ANTENNA_ROUNDS` (default 3) end the router early. `eco` is the timing ECO on the routed database and `leak` the leakage recovery by Vt swaps on it, from which the final views are taken; `ECO=0` starts the recovery from the fill stage instead |
| `make views` | hand-off views in `build/flow/views/`: Liberty at SS, TT and FF (one session a corner), abstract LEF, the SDC of `func` and `shift`, and links to the GDS, netlist and SPEF |
| `make tree` | clock insertion, clock cells and hold buffers at SS, TT and FF after the tree, after the global-route repair and on the final wires (`build/flow/reports/*_tree_*.rpt`) |
| `make checks` | the project's own scan shift, four-state, layout, clock report and views scripts on the final database |
| `make signoff` | everything from synthesis to GDS, the views and the tree figures, then `signoff run signoff/rcw.toml` with every check and `make checks` |
| `make cases` | regenerates `tests/cases/` from the model |
