# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-6](runs/final.png)

## Status

The RTL is complete at full size, with every unit and all nine macros and
`PHASES` = 8, and it is frozen at commit `6426048` (section RTL freeze).
Run route-6 is `make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14` from
an empty build folder on a clean clone of commit `2775a82`, in one go: it
rebuilt every result from synthesis to the routed GDS and the hand-off
views on the frozen outline, ran `signoff run signoff/rcw.toml` with every
check in both modes at SS, TT and FF, and then the project's own scripts,
in 4 hours 12 minutes. The router converged with no violation after eight
iterations. The sign-off run passed 24 checks; drc and clocks passed
every item and failed only on their pending rows, which are now removed
(`signoff run --only drc,clocks` on the same build at `61aff01`: both PASS); slack and electrical are open (section Targets and results,
and signoff/pending). The design is not signed off. Each figure below
names the run and the commit that produced it; runs/runs.rst has the
records.

The commits after `2775a82` change only the timing ECO stage, which
`make signoff` does not run by default (`516a77c`: ECO at SS, TT and FF,
and a new route after DRT-1231), the global-route repair (`7793982`: TT
loaded too; route-6 ran the version of `2775a82`), the pending rows and
the records. The ECO stage and the new repair have not yet run in a
route.

Closed so far:

- All twelve testbench runs pass on the RTL under `signoff`. They include
  the exact pacing of the specification at ratio 1.0 and the throughput
  figure `ctu_cycles` of 1,536 at the 8K operating point.
- The mutants check passes with 28 of 30 caught over all modules (93.3%) and
  19 of 20 in control logic (95%). The coverage check passes with 99.6%
  of lines and 99.0% of branches.
- Synthesis gives 117,458 cells (size check on route-6), within the size
  check's 150,000.
- The route converges: 0 violations after eight router iterations, 2
  hours 22 minutes of routing at 14 threads (route-6). LVS finds no short
  or open, the routing check passes, and the drc check finds no
  violation in the 118 of the die's 589 windows that its seed draws: the
  stacked vias from M5 to M8 now have eight cuts, so that their M6 pads
  are 0.6 um tall (M6.W.2 and V7.M7.EN.1 failed on route-5's windows).
  The other 471 windows have not been checked.
- Static IR drop is 2.04% on VDD and 2.14% on VSS, both at `u_hscale.ec_ram` (route-6, limit 3%).
- Clock slew is within 60 ps at TT (57.5 ps, route-6) after repeaters on
  clock wires longer than 60 um; port skew passes at every corner
  (25.2 ps at SS against 50 ps).
- Every port that meets logic has a buffer (electrical check's
  port_buffers, route-6).
- Removal in `shift` at the reset synchronizers passes at every corner
  after delay buffers at the four reset pins in the global-route repair
  (route-5: -92.0 ps at SS).
- In the full run on route-6, gatesim passes 24 of 24, and structure,
  rtl, crossings, equiv, macros, grid, power (65.75 mW on the workload) and
  the constraint checks pass.
- On route-6's final database the project's scan shift (eight chains,
  23,028 flops), four-state run and clock report pass; the layout check
  fails on utilization alone. Each script fails on its planted fault.
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Setup at SS misses by 85.4 ps on 526 endpoints (TNS 9.81 ns), the
  line-context banks' write data behind the one write slot select; the
  global route had -20.4 ps (grt-10), and the routed wires cost the rest.
  The ECO stage (`make eco`, `ECO=1`) took route-5's -95.4 ps to -16.1 ps
  up to its global route (eco-2), but its detailed route has not run, so
  `make signoff` does not yet include it.
- Hold misses by 24.0 ps at SS and 14.7 ps at TT on `scan_in[1]` into a
  configuration register's scan input, and by 13.9 ps at FF on 20
  register-to-register endpoints in `u_ref_wr` (route-6).
- 319 pins break the 320 ps slew limit at SS (worst 430.4 ps), 7 at TT
  and 4 at FF, and 3 pins the capacitance limit (worst 26.8 fF against
  23.04 fF). The ECO stage's repair_design took route-5's 339 slew pins to
  56 on extracted wires (eco-2).
- Utilization after routing is 58.6% of the core, over the layout check's
  58%: the hold fix added 10,482 buffers at global routing.
- The insertion delay (about 970 ps at SS through two levels of clock
  gates) costs hold at the port inputs; not reduced.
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
sign-off figures come from the full `signoff run` of route-6, which
`make signoff` ran from an empty build folder at commit `2775a82`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup -85.4 ps at SS in `func`, 526 endpoints, TNS -9.81 ns (bank write data behind the write slot select); +144.2 ps at TT, +215.5 ps at FF | route-6 sign-off, `2775a82` | open |
| Core clock, global route | WNS within 50 ps at SS | -20.4 ps, TNS -0.32 ns, propagated clocks | grt-10, `2775a82` | met |
| Hold | closed at every corner | -24.0 ps at SS and -14.7 ps at TT (`scan_in[1]` into a scan input), -13.9 ps at FF (20 endpoints in `u_ref_wr`); removal in `shift` met | route-6 sign-off, `2775a82` | open |
| Routability | no overflow at global routing | 0 overflow | grt-10, `2775a82` | met |
| Detailed routing | no violation | 0 violations after eight iterations; routing and LVS checks pass, DRC passes on the 118 of 589 windows that the check draws | route-6, `2775a82` | met |
| Shift mode | 100 MHz, both clocks | setup +291.9 ps at SS; hold as in `func`; removal met | route-6 sign-off, `2775a82` | open (hold) |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-6 sign-off, `2775a82` | met |
| Port registers | ungated, near the mean arrival | port skew 25.2 ps at SS, 15.2 ps at TT, 14.2 ps at FF against 50 ps | route-6 sign-off, `2775a82` | met |
| Clock slew | at most 60 ps at TT | 57.5 ps | route-6 sign-off, `2775a82` | met |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-6 sign-off (bench), `2775a82` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes | route-6 sign-off, `2775a82` | met |
| Port buffers | sign-off's electrical check: a buffer at each port that meets logic | port_buffers passes | route-6 sign-off, `2775a82` | met |
| Slew and capacitance | Liberty and SDC limits | 319 pins over 320 ps at SS (worst 430.4 ps), 7 at TT, 4 at FF; 3 pins over 23.04 fF (26.8 fF) | route-6 sign-off, `2775a82` | open |
| Outline | 1.6:1 at 53% | die 303.264 by 189.540 um (57,480.7 um2); 58.6% of the core after routing, over the layout check's 58% | route-6, `2775a82` | open |
| Signal layers | M1 to M7 | signal wires on M1 to M7 only, supplies on M8 and M9 (layout check) | route-6, `2775a82` | met |
| Static IR drop | at most 3% per rail | VDD 2.04%, VSS 2.14%, both at `u_hscale.ec_ram` | route-6 sign-off, `2775a82` | met |
| Power | on the workload at 1.0 GHz | 65.75 mW at TT, an estimate: the SRAMs count at the limits file's figures | route-6 sign-off, `2775a82` | measured |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 89.3%, LVT 2.2%, SLVT 8.4% of placed cells | route-6, `2775a82` | met |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 117,458 (size check) | route-6 sign-off, `2775a82` | met |
| Gate-level runs | every run on both netlists | 24 of 24 | route-6 sign-off, `2775a82` | met |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95% | route-6 sign-off, `2775a82` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 99.0% | route-6 sign-off, `2775a82` | met |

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
