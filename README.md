# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Placed layout, place-6](runs/placed.png)

## Status

The RTL is complete at full size, with every unit and all nine macros and
`PHASES` = 8, and it is frozen at commit `6426048` (section RTL freeze). The
design has been placed, its clock tree built and balanced, and it has been
routed globally with no overflow. Detailed routing was started once and ran
out of memory; the design has not been streamed to GDS or signed off. Each
figure below names the run and the commit that produced it; runs/runs.rst
has the records.

Closed so far:

- All twelve testbench runs pass on the RTL under `signoff`. They include
  the exact pacing of the specification at ratio 1.0 and the throughput
  figure `ctu_cycles` of 1,536 at the 8K operating point.
- The mutants check passes with 28 of 30 caught over all modules (93.3%) and
  19 of 20 in control logic (95%). The coverage check passes with 99.6%
  of lines and 99.0% of branches.
- Synthesis gives 116,330 cells, within the size check's 150,000.
- Placed setup slack at SS in `func` is -4.2 ps with TNS -4.7 ps (ideal
  clock) on the current floorplan (place-6), within 50 ps.
- After the clock tree and its branch balance (cts-4, `ffa0e38`), 99% of the
  21,873 `clk` sinks arrive within 917 to 952 ps at SS (758 to 935 ps before
  the balance), and setup at SS is +0.3 ps with TNS 0 on placement
  parasitics.
- The global route converges with no overflow on any layer (grt-2 and
  grt-3), after 28 extra iterations.
- `signoff run --early` on the placed database passes lock, placement, sdc,
  constrained and exceptions in both modes.
- The project's own scan shift, four-state and layout scripts pass on the
  placed database, and each fails on its planted fault.
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Detailed routing (route-1, `a8fac26`, 14 threads) reached 90% of the
  router's first pass with 43,012 violations and was killed by the kernel at
  49 GB on a 48 GB machine. The route stage now runs at 8 threads, which has
  not been tried. No GDS exists, and the full sign-off run (timing with
  extraction, power, IR drop, DRC, LVS, equivalence, gate-level runs),
  `make signoff` and the own scripts on a final database have not run.
- Timing on the global routes. grt-3 (`9115e6c`): setup -665.8 ps (TNS
  -275.4 ns) and hold -494.4 ps at SS, because the congestion iterations
  routed clock leaves that cross the line-context banks round them on M2
  and M3 (900 ps of slew at the far registers), and the banks' write data
  likewise. The banks block M1 to M4; with M5 to M7 left whole in global
  routing (`9827a99`, trial grt-4) 9 clock nets keep a detour instead of
  30, and the raw global routes give setup -206.1 ps (TNS -21.1 ns) at the
  banks' write data and hold -117.3 ps at a scan port input. The repair
  stage, detailed routing and everything after have not run on those
  settings.
- Hold after the tree (cts-4): -85.5 ps at SS, on port and scan inputs,
  where 5% derate on a 930 ps insertion delay costs about 90 ps. A trial
  on the cts-4 database of the hold fix at the failing pins
  (`flow/hold_fix.tcl`) brought it to +11.9 ps; the flow runs that fix
  after global routing. The insertion delay itself, through two levels of
  clock gates, is not reduced.
- Two mutants cannot be caught at the ports (a window entry that no top
  block row uses, and an edge-context write enable stuck at 1 whose extra
  writes are rewritten before they are read). A third, in a scoreboard
  counter, moves `pic_done` by at most a cycle except in a 29-row picture
  that no run holds.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

## Targets and results

The following table gives each target against its measured figure.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | after the tree +0.3 ps, TNS 0, placement parasitics (cts-4); on raw global routes -206.1 ps, TNS -21.1 ns (grt-4, trial) | cts-4, `ffa0e38`; grt-4, `9827a99` | open |
| Core clock, placed | WNS within 50 ps at SS | -4.2 ps, TNS -4.7 ps, ideal clock | place-6, `e60edae` | met |
| Hold | closed at FF | after the tree -85.5 ps (worst corner, SS), 4,450 hold buffers (cts-4); on raw global routes -117.3 ps (grt-4, trial) | cts-4, `ffa0e38`; grt-4, `9827a99` | open |
| Routability | no overflow at global routing | 0 overflow (grt-2 after 28 extra iterations, 32.5% usage; grt-4 as well) | grt-2, `11d598a`; grt-4, `9827a99` | met |
| Detailed routing | no violation | 43,012 violations at 90% of the first pass, then killed at 49 GB | route-1, `a8fac26` | open |
| Shift mode | 100 MHz, both clocks | placed: setup +283.3 ps, hold -3.1 ps at SS, ideal clock | place-6, `e60edae`, reported at `2009cbd` | timed |
| Ring clock | 100 MHz, asynchronous | constrained, crossings bounded | early, `e60edae` | constraints pass |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | bench workload, `863d901` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | in both SDCs, sdc check passes | early, `e60edae` | constraints pass |
| Outline | 1.6:1 at 53% | die 303.264 by 189.540 um (57,480.7 um2), 52.9% of the core after placement | place-6, `e60edae` | frozen |
| Signal layers | M1 to M7 | global route on M2 to M7; no detailed route | grt-2, `11d598a` | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 87.6%, LVT 2.1%, SLVT 10.3% of placed cells | place-6, `e60edae` | met at placement |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 116,330 | synth-2, `1a390bd` | met |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 95% | `863d901` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 99.0% | `863d901` | met |

## RTL freeze

The RTL was frozen at commit `6426048`: no file of `rtl/` has changed since.
The flow of commit `1a390bd` synthesizes it to 116,330 cells, whose cells
and macros take 28,960.7 um2 at the floorplan. At 53% utilization and 1.6:1
with the long edge north, that gives a die of 303.264 by 189.540 um, a
die_area_um2 of 57,480.7, and a core of 298.944 by 185.220 um. The
derivation is in the budgets document, section 4, and `scripts/check_layout.py`
holds every later database to this outline. A later change to the RTL needs a
reason from a report, a review or a failing test.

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
sign-off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, testbench under `signoff`, flow through global placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make test` | model tests and the testbench only |
| `make model` | the Murphi models of completion (outside CI) |
| `make synth floorplan place cts grt route final gds` | the flow stages, each saving a database in `build/flow/` and rerun when the content of its inputs changes |
| `make checks` | the project's own scan shift, four-state and layout scripts on the final database |
| `make signoff` | everything from synthesis to GDS, then `signoff run signoff/rcw.toml` with every check and `make checks` |
| `make cases` | regenerates `tests/cases/` from the model |
