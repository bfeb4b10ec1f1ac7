# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-5](runs/final.png)

## Status

The RTL is complete at full size, with every unit and all nine macros and
`PHASES` = 8, and it is frozen at commit `6426048` (section RTL freeze).
Run route-5 takes it from synthesis to a routed database, GDS and hand-off
views on the frozen outline with `make signoff SIGNOFF_ARGS=--record`: the
stages up to global routing ran with the files of `b345c49`, the route and
every later stage with those of `b8728ba` (the two commits between them
change only how delay buffers are named and one error message, in stages
that had already run). The router converged with no violation after nine
iterations. The full `signoff run` on route-5 passed 21 checks. Routing,
ir and lvs failed only because signoff/pending still listed them, every
item of those checks passing, and a run of those three checks alone with
the rows removed passes them; drc, slack, clocks and electrical are open
(section Targets and results, and signoff/pending). The design is not
signed off. Each figure below names the run and the commit that produced
it; runs/runs.rst has the records.

Closed so far:

- All twelve testbench runs pass on the RTL under `signoff`. They include
  the exact pacing of the specification at ratio 1.0 and the throughput
  figure `ctu_cycles` of 1,536 at the 8K operating point.
- The mutants check passes with 28 of 30 caught over all modules (93.3%) and
  19 of 20 in control logic (95%). The coverage check passes with 99.6%
  of lines and 99.0% of branches.
- Synthesis gives 117,458 cells (size check on route-5), within the size
  check's 150,000.
- The route converges: 0 violations after nine router iterations in 2 hours
  41 minutes at 14 threads (route-5). LVS finds no short or open, and the
  routing check passes.
- Static IR drop is 1.68% on VDD and 1.78% on VSS (route-5, limit 3%),
  after the M8 straps were put in the gaps of the M6 pattern (`3d9e84e`);
  route-3 had 6.16% and 3.84% with four of seven VDD straps on M8 reaching
  no M5 strap.
- In the full run on route-5, gatesim passes 24 of 24, structure 7 of 7,
  rtl all its items, crossings, equiv, macros, grid, power (65.7 mW on the
  workload) and the constraint checks.
- Port skew passes at every corner (25.7 ps at SS against 50 ps, route-5),
  and the clock report finds the 1,001 port registers ungated.
- On route-5's final database the project's scan shift (eight chains,
  23,028 flops) and four-state run pass; the layout check fails on
  utilization alone. Each script fails on its planted fault.
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Setup at SS misses by 95.4 ps on 515 endpoints (TNS 11.0 ns), mostly the
  line-context banks' write data behind the one write slot select, then the
  vertical scaler's tap registers behind `pass_index`. The global route had
  -13.3 ps (grt-7); the routed wires cost the rest. A copy of the select
  for each bank would be an RTL change.
- Hold misses by 18.3 ps at TT on `rec_data` inputs, and removal in `shift`
  by 92.0 ps at SS at `rst_n`. The ECO stage (`make eco`, `ECO=1`) repairs
  setup, hold, slew and these reset pins on the routed database; on
  route-3 it took setup from -112.7 to -47.1 ps and hold from -20.9 to
  -9.7 ps up to its global route, but its detailed route has not run: the
  router's three incremental passes on a routed block cost about as much as
  a new route (route-4).
- DRC: M6.W.2 on 208 M6 pads of the stacked vias from M5 to M8 (wider than
  0.64 um under the 1.6 um M8 straps) and V7.M7.EN.1 on 9 places.
- 339 pins break the 320 ps slew limit at SS and one pin the capacitance
  limit; 36 AXI handshake ports meet logic with no buffer. Clock slew
  reaches 76.6 ps at TT on 16 pins of clock gates' leaf nets in `u_vscale`
  (limit 60 ps).
- Utilization after routing is 58.8% of the core, over the layout check's
  58%: the hold fix added 11,002 buffers at global routing.
- `make signoff` has not yet run from an empty build folder in one go:
  route-5's stages ran in this build folder from synthesis on, in three
  make invocations (place, grt, route) and then `make signoff`.
- The insertion delay (about 960 ps at SS through two levels of clock gates)
  costs about 90 ps of hold at each port input under 5% derate; not reduced.
- Two mutants cannot be caught at the ports (a window entry that no top
  block row uses, and an edge-context write enable stuck at 1 whose extra
  writes are rewritten before they are read). A third, in a scoreboard
  counter, moves `pic_done` by at most a cycle except in a 29-row picture
  that no run holds.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

## Targets and results

The following table gives each target against its measured figure. The
sign-off figures come from the full `signoff run` on route-5 (stages to
global routing at `b345c49`, route and later at `b8728ba`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup -95.4 ps at SS in `func`, 515 endpoints, TNS -11.0 ns (bank write data behind the write slot select) | route-5 sign-off, `b8728ba` | open |
| Core clock, global route | WNS within 50 ps at SS | -13.3 ps, TNS -0.16 ns, propagated clocks | grt-7, `b345c49` | met |
| Hold | closed at every corner | -4.2 ps at SS, -18.3 ps at TT, -15.7 ps at FF (`rec_data` into the input slot); removal in `shift` -92.0 ps at SS (`rst_n`) | route-5 sign-off, `b8728ba` | open |
| Routability | no overflow at global routing | 0 overflow | grt-7, `b345c49` | met |
| Detailed routing | no violation | 0 violations after nine iterations; LVS and routing checks pass; DRC 2 rules (M6.W.2 208, V7.M7.EN.1 9) | route-5, `b8728ba` | open (DRC) |
| Shift mode | 100 MHz, both clocks | setup met (+367.1 ps in the flow's report); hold as in `func`, removal -92.0 ps at SS on `rst_n` | route-5 sign-off, `b8728ba` | open |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-5 sign-off, `b8728ba` | met |
| Port registers | ungated, near the mean arrival | port skew 25.7 ps at SS, 18.1 ps at TT, 15.1 ps at FF against 50 ps | route-5 sign-off, `b8728ba` | met |
| Clock slew | at most 60 ps at TT | 76.6 ps on 16 pins | route-5 sign-off, `b8728ba` | open |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-5 sign-off (bench), `b8728ba` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes | route-5 sign-off, `b8728ba` | met |
| Outline | 1.6:1 at 53% | die 303.264 by 189.540 um (57,480.7 um2); 58.8% of the core after routing, over the layout check's 58% | route-5, `b8728ba` | open |
| Signal layers | M1 to M7 | signal wires on M1 to M7 only, supplies on M8 and M9 (layout check) | route-5, `b8728ba` | met |
| Static IR drop | at most 3% per rail | VDD 1.68%, VSS 1.78%, both at `u_hscale.ec_ram` | route-5 sign-off, `b8728ba` | met |
| Power | on the workload at 1.0 GHz | 65.7 mW, an estimate: the SRAMs count at the limits file's figures | route-5 sign-off, `b8728ba` | measured |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 89.8%, LVT 2.0%, SLVT 8.2% of placed cells | route-5, `b8728ba` | met |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 117,458 (size check) | route-5 sign-off, synth-3 netlist | met |
| Gate-level runs | every run on both netlists | 24 of 24 | route-5 sign-off, `b8728ba` | met |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95% | route-5 sign-off, `b8728ba` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 99.0% | route-5 sign-off, `b8728ba` | met |

## RTL freeze

The RTL was frozen at commit `6426048`: no file of `rtl/` has changed since.
The flow of commit `1a390bd` synthesizes it to 116,330 cells, whose cells
and macros take 28,960.7 um2 at the floorplan. At 53% utilization and 1.6:1
with the long edge north, that gives a die of 303.264 by 189.540 um, a
die_area_um2 of 57,480.7, and a core of 298.944 by 185.220 um. The
derivation is in the budgets document, section 4, and `scripts/check_layout.py`
holds every later database to this outline. A later change to the RTL needs a
reason from a report, a review or a failing test. Synthesis has changed
since (`cef6131`, port registers off the clock gates): its netlist takes
29,321 um2 at the floorplan, 53% of the core, and the outline was kept.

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
rumur for `make model`. Only a `signoff` run that ends in SIGNOFF PASS is a
sign-off. Detailed routing of the flat block takes about 45 GB, so a
machine of 48 GB needs a swap file of its own for it.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench under `signoff`, flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make test` | model tests and the testbench only |
| `make model` | the Murphi models of completion (outside CI) |
| `make synth floorplan place cts grt route eco final gds` | the flow stages, each saving a database in `build/flow/` and rerun when the content of its inputs changes; `ROUTE_ITERATIONS` (default 64) and `ANTENNA_ROUNDS` (default 3) end the router early. `eco` is the timing ECO on the routed database, and `ECO=1` takes the final views from it (default 0) |
| `make views` | hand-off views from the final database: Liberty at SS, TT and FF (one session a corner), abstract LEF and the constraints as read, beside `6_final.gds`, `6_final.v` and `6_final.spef` |
| `make checks` | the project's own scan shift, four-state, layout and clock report scripts on the final database |
| `make signoff` | everything from synthesis to GDS and the views, then `signoff run signoff/rcw.toml` with every check and `make checks` |
| `make cases` | regenerates `tests/cases/` from the model |
