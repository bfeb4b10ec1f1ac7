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
design has been placed and its clock tree built, and global routing has
been tried. It has not been routed in detail, streamed to GDS or signed
off. Each figure below names the run and the commit that produced it.

Closed so far:

- All twelve testbench runs pass on the RTL under `signoff`. They include
  the exact pacing of the specification at ratio 1.0 and the throughput
  figure `ctu_cycles` of 1,536 at the 8K operating point.
- The mutants check passes with 28 of 30 caught over all modules (93.3%) and
  19 of 20 in control logic (95%). The coverage check passes with 99.6%
  of lines and 99.0% of branches.
- Synthesis gives 116,330 cells, within the size check's 150,000.
- Placed setup slack at SS in `func` is -4.2 ps with TNS -4.7 ps (ideal
  clock) on the current floorplan (place-6), within 50 ps. It was +6.6 ps
  on the first floorplan (place-4).
- `signoff run --early` on the placed database passes lock, placement, sdc,
  constrained and exceptions in both modes.
- The project's own scan shift, four-state and layout scripts pass on the
  placed database, and each fails on its planted fault.
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Global routing has not been run to the end on the current floorplan. On
  the first floorplan (place-4) a quick global route left 27,533 overflow,
  all over the line-context banks, and the global route stage had not
  converged after an hour. With each line-context bank facing a pin channel
  of its own (place-5) it fell to 6,800, and with those channels kept free
  of global placement (place-6, the current floorplan) to 530, between the
  last line-context bank and the centre channel.
- After the clock tree on the current floorplan (cts-3), setup at SS is
  -15.2 ps (TNS -89 ps) and hold at FF -155.3 ps after 7,843 hold buffers,
  with placement parasitics. The hold misses are on scan inputs between
  registers of different gated branches. On the first floorplan (cts-2)
  setup was -111.1 ps. The worst paths in the earlier runs end at the vertical
  scaler's tap registers (`u_vscale.g_lane[*].u_lane.tap_q`), behind a
  9-way window multiplexer whose select fans out from `pass_index` and the
  line walker in the same cycle. Register clock arrivals of `clk` spread
  from 640 to 857 ps at SS (cts-1), because the synthesized clock gates are
  balanced only coarsely and the tree delays the ungated branch.
- Detailed routing, GDS, the full sign-off run (timing with extraction,
  power, IR drop, DRC, LVS, equivalence, gate-level runs) and the Vt mix
  after routing have not run, so `make signoff` has not run either.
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
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup WNS -15.2 ps, TNS -89 ps after the tree, placement parasitics | cts-3, `e60edae` | open |
| Core clock, placed | WNS within 50 ps at SS | -4.2 ps, TNS -4.7 ps, ideal clock | place-6, `e60edae` | met |
| Hold | closed at FF | -155.3 ps after the tree, 7,843 hold buffers | cts-3, `e60edae` | open |
| Routability | no overflow at global routing | 530 overflow after three congestion iterations | place-6, `e60edae` | open |
| Shift mode | 100 MHz, both clocks | placed: setup +283.3 ps, hold -3.1 ps at SS, ideal clock | place-6, `e60edae`, reported at `2009cbd` | timed |
| Ring clock | 100 MHz, asynchronous | constrained, crossings bounded | early, `e60edae` | constraints pass |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | bench workload, `863d901` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | in both SDCs, sdc check passes | early, `e60edae` | constraints pass |
| Outline | 1.6:1 at 53% | die 303.264 by 189.540 um (57,480.7 um2), 52.9% of the core after placement | place-6, `e60edae` | frozen |
| Signal layers | M1 to M7 | flow routes M2 to M7, not routed yet | | open |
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
