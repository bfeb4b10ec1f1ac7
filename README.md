# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-3](runs/final.png)

## Status

The RTL is complete at full size, with every unit and all nine macros and
`PHASES` = 8, and it is frozen at commit `6426048` (section RTL freeze). The
flow of commit `7430959` takes it from synthesis to a routed database and
GDS on the frozen outline (run route-3), with the router stopped after its
second iteration (`make gds ROUTE_ITERATIONS=1 ANTENNA_ROUNDS=0`), so the
layout still has routing violations. The full `signoff run` on that layout
passed 18 checks and failed 10: gatesim, rtl, structure, routing, ir, drc,
lvs, slack, clocks and electrical (section Targets and results, and
signoff/pending). The design is not signed off. Each figure below names
the run and the commit that produced it; runs/runs.rst has the records.

Closed so far:

- All twelve testbench runs pass on the RTL under `signoff`. They include
  the exact pacing of the specification at ratio 1.0 and the throughput
  figure `ctu_cycles` of 1,536 at the 8K operating point.
- The mutants check passes with 28 of 30 caught over all modules (93.3%) and
  19 of 20 in control logic (95%). The coverage check passes with 99.6%
  of lines and 99.0% of branches.
- Synthesis gives 117,458 cells (synth-3, counted by the size check on
  route-3), within the size check's 150,000.
- Registers on port paths stay off the synthesis clock gates (`cef6131`).
  The clock report at SS on cts-6 finds all 1,001 port registers ungated,
  the worst 21.4 ps from the mean arrival of `clk`.
- After the tree and its branch balance, 99% of the `clk` sinks arrive
  within 941 to 978 ps at SS (cts-6), and setup after the tree is +0.9 ps
  on placement parasitics.
- The global route converges with no overflow (grt-2 to grt-6).
- `signoff run --early` on the placed database of `0592a14` passes lock,
  placement, exceptions, constrained and sdc.
- On route-3's final database the project's scan shift (eight chains,
  23,028 flops), four-state run and clock report (SS, TT and FF) pass; the
  layout check fails on utilization alone. Each script fails on its
  planted fault.
- The Murphi models of completion pass, and each fails on its planted
  faults.
- On route-3, the structure check passes once the constant AXI outputs
  that the interface fixes are listed (`0e46990`, a run of that check
  alone), gatesim passes 24 of 24 with the corrected bench, and the rtl
  check passes its items once the 58 flops that synthesis turned into tie
  cells are listed under `[[retimed]]` (a run of that check alone; 135 of
  72,223 compare points rest on 20,000 random cycles).

Open:

- The route of route-3 stopped after two of the router's iterations with
  8,723 violations, so LVS finds 425 shorts (VDD to VSS among them) and 13
  DRC rules fail. Routing to convergence takes the router more than the
  working day at this size: the first iteration ran 36 minutes at 14
  threads and 45 to 48 GB, the second 50 minutes.
- Setup at SS misses by 112.7 ps on 783 endpoints (TNS 19.4 ns), hold by
  20.7 ps at SS and 23.5 ps at TT on input port paths, and removal in
  `shift` by 146.0 ps at `rst_n`. 381 pins break the 320 ps slew limit
  and one pin the capacitance limit. Clock slew reaches 157.6 ps at TT on
  30 pins and port skew 57.2 ps at SS; those clock nets' routes have not
  been read yet.
- Static IR drop is 6.16% on VDD and 3.84% on VSS, both at the retile
  SRAM `u_retile.rt_bank_1`; the SRAMs' power is the estimate of the
  limits file.
- Utilization after routing is 59.0% of the core, over the layout check's
  58%: the hold fix added 12,423 buffers at global routing.
- The full run's gatesim failed on a bench fault, now corrected; gatesim
  passed 24 of 24 in a run of its own, but no full run includes it yet.
- `make signoff` with the defaults routes to 64 iterations, which has not
  finished on this machine.
- The worst setup paths are the line-context banks' write data behind
  the one write slot select (grt-6, route-3). A copy of the select for
  each bank (an RTL change) and a timing ECO on the routed database have
  not been done.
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
sign-off figures come from the full `signoff run` on route-3 (flow of
`7430959`, router stopped after two iterations).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup -112.7 ps at SS in `func`, 783 endpoints, TNS -19.4 ns (bank write data behind the write slot select) | route-3 sign-off, `7430959` | open |
| Core clock, placed | WNS within 50 ps at SS | -11.9 ps, TNS -51.7 ps, ideal clock | place-7, `0592a14` | met |
| Hold | closed at every corner | -20.7 ps at SS, -23.5 ps at TT, -20.5 ps at FF (`rec_data` into the input slot); removal in `shift` -146.0 ps at SS (`rst_n`) | route-3 sign-off, `7430959` | open |
| Routability | no overflow at global routing | 0 overflow | grt-6, `0592a14` | met |
| Detailed routing | no violation | 8,723 violations after two iterations; 425 shorts in LVS, 13 DRC rules broken | route-3, `7430959` | open |
| Shift mode | 100 MHz, both clocks | setup met; hold as in `func` (-23.5 ps at TT), removal -146.0 ps at SS on `rst_n` | route-3 sign-off, `7430959` | open |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-3 sign-off, `7430959` | met |
| Port registers | ungated, near the mean arrival | 1,001 of 1,001 ungated at SS, TT and FF (clock report); port skew 57.2 ps at SS against sign-off's 50 ps | route-3, `7430959` | open |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | bench workload, `22eb96b` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes | route-3 sign-off, `7430959` | met |
| Outline | 1.6:1 at 53% | die 303.264 by 189.540 um (57,480.7 um2); 59.0% of the core after routing, over the layout check's 58% | route-3, `7430959` | open |
| Signal layers | M1 to M7 | signal wires on M1 to M7 only, supplies on M8 and M9 (layout check) | route-3, `7430959` | met |
| Static IR drop | at most 3% per rail | VDD 6.16%, VSS 3.84%, both at `u_retile.rt_bank_1` | route-3 sign-off, `7430959` | open |
| Power | on the workload at 1.0 GHz | 65.9 mW, an estimate: the SRAMs count at the limits file's figures | route-3 sign-off, `7430959` | measured |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 89.5%, LVT 2.0%, SLVT 8.5% of placed cells | route-3, `7430959` | met |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 117,458 (size check) | route-3 sign-off, synth-3 netlist | met |
| Gate-level runs | every run on both netlists | 24 of 24 with the corrected bench (0 of 24 in the full run) | route-3, `22eb96b` | met, not in a full run |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95% | route-3 sign-off, `7430959` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 99.0% | `863d901` | met |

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
