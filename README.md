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
design is not signed off.

The latest sign-off run is route-11b's, on the current RTL and tree. It
ends in SIGNOFF FAIL: eight checks fail or are open (below, and section
Targets and results). It comes from two runs on one routed database:

- route-11: `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14` from an
  empty build folder on a clean clone of `4707d4d`, stopped once in
  detailed routing and resumed by the same command on `fdf7825`, whose
  flow files are the same (make took up again at detailed routing). The
  router converged with no violation after seven passes in 1 hour 29
  minutes (peak 43.1 GB), and the fill stage found no antenna violation.
  Its ECO stage then stopped three times with a segmentation fault inside
  OpenROAD; since `e1e6f00` it runs without jemalloc and went through its
  repair: setup at SS from -72.0 ps to 0.0 ps by resizing 634 cells,
  hold at least +10.1 ps at SS, TT and FF in `func`, 4 slew pins left
  (runs/runs.rst, route-11's ECO stage). Its incremental detailed route
  was paused in its first pass at 00:50, to leave the memory to
  route-11b's sign-off run, and stopped before this commit, so no
  database of the ECO stage, and no sign-off run with it, exists yet.
- route-11b: `make signoff ECO=0` on `33241af`, from a copy of route-11's
  build folder up to the fill stage, in a folder of its own: the leakage
  recovery, final stage, views, tree figures, `signoff run` with every
  check, and the project's scripts, all from the fill stage's database
  without the ECO.

What route-11b's sign-off run found (runs/runs.rst, route-11b):

- slack: 44 of 45 items pass. Hold passes at every corner in both modes.
  Setup at SS misses by 71.8 ps on 431 of 48,234 endpoints (TNS 9.87
  ns), in the vertical scaler's lanes and at the line-context banks'
  write data. These paths were +2 to +23 ps at global route; their wire
  capacitance on the extraction is 17% over the estimate (runs/runs.rst,
  Estimate against extraction). The ECO stage repairs exactly these.
- electrical: 37 pins over the 320 ps slew limit at SS (worst 379.7 ps)
  and one pin over the capacitance limit at each corner (23.6 fF against
  23.04 fF); slew passes at TT and FF. route-6 had 319, 7 and 4 slew pins.
- lvs: the GDS lacks 20 short pieces of M2 wire that the database holds,
  each a 6 nm end extension at a scan flop's pin (runs/runs.rst,
  route-11b). Both the check and the cause are open.
- clocks: clock slew 68.9 ps at TT against 60 ps on the seven
  `ring_clk` registers of one leaf net, driven by the last BUFx2 of a
  balance delay chain (runs/runs.rst, route-11b).
- routing: 31,324 Min_Area markers on M2 and thousands of corner-spacing
  markers, because the leakage stage's in-session extraction dropped every
  patch of the router from the database it wrote; `c340910` has it read
  the extraction from a file instead (not yet run).
- rtl: 30 registers that synthesis named itself have no partner in the
  RTL, and 489 RTL registers none in the netlist, so 3,413 registers and
  17 outputs compare as different. The check last passed on route-6,
  before the two RTL changes; equiv (synthesis against the final netlist)
  passes. Open.
- drc: besides the 20 M2 pieces, 36,517 V1 enclosures by M2, 487 and
  3,313 corner spacings on M2 and M3 and 6 more spacing markers, in the
  windows that the check draws: the same lost patches.
- record: cell area, hold slack, power, synthesized cells and wire length
  differ from runs/signoff.csv, which still holds route-6's figures; the
  run was not made with `--record`.
- The verdict: `SIGNOFF FAIL rcw (not signed off): 20 passed; failed: rtl,
  routing, drc, lvs, clocks, record; open: slack, electrical`. Passed:
  size, structure, design, bench, equiv, coverage, crossings, placement,
  grid, parasitics, corners, power (70.78 mW), macros, ir, gatesim,
  mutants, exceptions, constrained, sdc and goals.
- The project's own scripts, run on route-11b's final database beside
  the sign-off run (`make -k checks ECO=0`), all pass: scan shift (8
  chains, 23,116 flops, 3,180 shift cycles), four-state, the layout check
  (57.3% of the core, Vt mix as above, supply pins on M9), the clock
  report at SS, TT and FF (1,001 port registers ungated, within 33 ps of
  the mean at SS), and the views check (ports and widths of the LEF,
  netlist and the three Liberty views as the pin order).

Closed on the current RTL:

- All twelve testbench runs pass on the RTL (16 items), the mutants check
  catches 28 of 30 over all modules (93.3%) and 20 of 20 in control logic,
  and coverage is 99.6% of lines and 99.0% of branches (`signoff run
  --only` on `5db7c16`; the bench, 16 of 16, again in route-11b). The two
  surviving mutants change nothing at the ports, for the reasons given in
  the verification document, section 6.
- Synthesis gives 120,175 cells (synth-5), within the size check's
  150,000.
- The clock tree (LVT, gates copied at their registers, scan chains
  reordered along it): mean `clk` register arrival at SS 502.8 ps with a
  spread of 76.2 ps on the final extracted wires, against route-6's 976.0
  and 110.6 ps; 1,207 hold buffers against route-6's 24,133 (route-11b).
- Detailed routing: the router converged with 0 violations after seven
  passes (route-11); the routing check then failed on route-11b's final
  database, which had lost the router's patches (see above).
- Leakage recovery on extracted wires: SLVT from 9.9% to 2.8% and RVT
  from 82.6% to 90.8% of 135,877 placed cells, standard-cell leakage at
  TT from 0.168 to 0.082 mW, no check worse (route-11b).
- Hold and removal at every corner in both modes, IR drop, gate-level
  runs, crossings, equivalence, structure, macros, the grid and the
  constraint checks pass in route-11b's sign-off run.
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Setup at SS (route-11b -71.8 ps without the ECO); the ECO stage's
  routed result is not yet known.
- Slew and capacitance: 37 slew pins at SS and one capacitance pin
  (route-11b); the ECO's repair leaves 4 slew pins on estimated wires.
- The lvs check's 20 missing M2 pieces, clock slew at TT on one
  `ring_clk` leaf net, the routing check (patches dropped; fixed in the
  flow, not yet run) and the rtl check (unmatched registers) (route-11b).
- The router peaks at 43 to 48 GB at 14 threads, whatever the thread
  count, and the ECO stage's incremental route reached 42.8 GB as well:
  it holds a quarter of the die's clips until each batch ends, and the
  batch size is not an option of `detailed_route` (runs/runs.rst, Router
  memory). A 48 GB machine has about 47 GB; the routing stages stop at
  once below 46 GB of memory and swap.
- The ECO stage's segmentation fault with jemalloc at 14 threads is in
  OpenROAD, and its cause has not been found; the stage now runs without
  jemalloc, which has gone through once.
- No full `make signoff` run of the current flow has ended in one
  invocation from an empty build folder; release 1.0 has not been made.
- The hand-off views exist from route-11b's database (without the ECO),
  and pass their check against the pin order; views from a signed-off
  database do not exist.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

## Targets and results

The following table gives each target against its measured figure. The
sign-off figures come from route-11b's full `signoff run` on `33241af`
(route-11's routed database with the leakage recovery and without the ECO
stage); earlier figures are marked with their run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup -71.8 ps at SS in `func`, 431 of 48,234 endpoints, TNS -9.87 ns (vertical scaler lanes and line-context bank write data); the ECO stage's repair reaches 0.0 ps on the same wires before its route | route-11b sign-off, `33241af`; route-11 ECO, `e1e6f00` | open |
| Core clock, global route | WNS within 50 ps at SS | -18.9 ps, TNS -0.192 ns, propagated clocks | grt-14, `4707d4d` | met |
| Hold | closed at every corner | met at SS, TT and FF in `func` and `shift` | route-11b sign-off, `33241af` | met |
| Routability | no overflow at global routing | 0 overflow | grt-10, `2775a82` | met |
| Detailed routing | no violation | the router: 0 violations after seven passes (route-11); the routing check on route-11b's final database: 31,324 Min_Area and thousands of spacing markers, from patches dropped by the leakage stage's extraction | route-11, `4707d4d`; route-11b sign-off, `33241af` | open |
| Shift mode | 100 MHz, both clocks | setup met, hold and removal met | route-11b sign-off, `33241af` | met |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-11b sign-off, `33241af` | met |
| Clock insertion (closure goal) | mean `clk` arrival at most about 550 ps at SS, spread no wider than route-6's | SS 470.0 / 502.8 / 546.2 ps (min, mean, max), spread 76.2 ps; TT 343.0 / 368.0 / 402.1 ps (59.0); FF 270.5 / 291.4 / 321.0 ps (50.5); route-6: 976.0 ps mean, spread 110.6 ps at SS | route-11b final wires, `33241af` | met |
| Hold buffers (closure goal) | under half of route-6's 24,133 after global routing | 1,207 (255 at SRAM inputs, 431 between registers, 119 at ports, 402 elsewhere) | route-11b, `33241af` | met |
| Port registers | ungated, near the mean arrival | port skew passes at SS, TT and FF against 50 ps (clocks check) | route-11b sign-off, `33241af` | met |
| Clock slew | at most 60 ps at TT | 68.9 ps on 7 `ring_clk` register pins of one leaf net behind a BUFx2 balance buffer; the rest within | route-11b sign-off, `33241af` | open |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes (21 of 21) | route-11b sign-off, `33241af` | met |
| Port buffers | sign-off's electrical check: a buffer at each port that meets logic | port_buffers passes | route-11b sign-off, `33241af` | met |
| Power | on the workload at 1.0 GHz | 70.78 mW at TT, an estimate: the SRAMs count at the limits file's figures (route-6: 65.75 mW) | route-11b sign-off, `33241af` | measured |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-11b sign-off (bench), `33241af` | met |
| Slew and capacitance | Liberty and SDC limits | 37 pins over 320 ps at SS (worst 379.7 ps), none at TT or FF; 1 pin over 23.04 fF at each corner (23.6 fF) | route-11b sign-off, `33241af` | open |
| Layout against GDS | every wire of the database in the GDS | 20 M2 pieces missing (6 nm end extensions at scan flop pins) | route-11b sign-off, `33241af` | open |
| Outline | 1.6:1 at 53%, layout check at most 58% of the core | die 303.264 by 189.540 um (57,480.7 um2); 31,952 um2 of cells and macros after routing, 57.8% of the core | route-11, `4707d4d`; layout script on route-11b | met (57.3% in the layout script) |
| Signal layers | M1 to M7 | signal wires on M1 to M7 only, supplies on M8 and M9 | route-6, `2775a82` | met |
| Static IR drop | at most 3% per rail | VDD 2.28%, VSS 2.17% | route-11b sign-off, `33241af` | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 90.8%, LVT 6.4%, SLVT 2.8% of 135,877 placed cells, after the leakage recovery | route-11b, `33241af` | met |
| Leakage | recovered with every target held | standard cells at TT 0.168 to 0.082 mW, at SS 1.267 to 0.760 mW | route-11b, `33241af` | measured |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 120,175 | synth-5, `5db7c16` | met |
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
