# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Placed layout](runs/placed.png)

## Status

The RTL is complete at full size: every unit and all nine macros, with
`PHASES` = 8. The design is placed but not routed, and it is not signed off.
Figures below come from commit `0596ba6` (flow run place-3) and, for the
testbench, commit `2ef6880`, unless a row says otherwise.

Closed so far:

- All eleven testbench runs pass on the RTL under `signoff`, including the
  exact pacing of the specification at ratio 1.0 and the throughput figure
  `ctu_cycles` of 1,536 at the 8K operating point.
- The mutants check passes (27 of 30 over all modules, 16 of 20 in control
  logic), and the coverage check passes.
- `signoff run --early` on the placed database passes lock, placement (taps),
  sdc, constrained and exceptions in both modes.
- The Murphi models of completion pass, and each fails on its planted faults.

Open:

- Placed setup slack at SS in `func` is -1,172.6 ps (TNS -937.9 ns) before any
  timing repair. The worst paths are now 40-bit address adds in the retile
  unit, built as ripple chains by the synthesis adder map. Timing repair,
  the adder mapping and further RTL pipelining are the next work.
- Synthesis gives 157,852 cells (140,047 without buffers and ties), 2.8 times
  the planned 50,000, even at the lowest allowed `PHASES`. Flops with load
  enables in the configuration sets, the shadow registers and the scoreboard
  counters are the largest share; clock gating of those register banks is
  planned.
- Clock tree, routing, GDS, power, IR drop, Vt mix, DRC and LVS have not run.
- Mutant survivors, each still to be answered by a test: the scoreboard
  counters of CTU rows 28 to 47, which no short picture reaches; bit 51 of
  the vertical tile buffer in lane 1's tap window; `ec_ram` write enable
  stuck at 1, whose extra writes are overwritten before they are read; and
  the display master's queue-full condition.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

## Targets and results

The following table gives each target against its measured figure.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | WNS -1,172.6 ps, TNS -937.9 ns, placed, ideal clock, no repair | place-3, `0596ba6` | open |
| Hold | closed at FF | worst -2.96 ps (func), -29.9 ps (shift) at SS, placed, ideal clock | place-3, `0596ba6` | open |
| Ring clock | 100 MHz, asynchronous | constrained, crossings bounded | early, `0596ba6` | constraints pass |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | bench workload, `2ef6880` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | in both SDCs, sdc check passes | early, `0596ba6` | constraints pass |
| Outline | 1.6:1 at 53% | die 319.68 by 199.80 um, 53% of core at floorplan | place-3, `0596ba6` | before RTL freeze |
| Signal layers | M1 to M7 | not routed | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Vt mix | SLVT at most 25%, RVT at least 35% | not run | | open |
| Cells | about 50,000 planned, at most 150,000 logic cells | 157,852 (140,047 logic) | synthesis, `0596ba6` | over plan |
| Mutants | 85% of 30, 70% of 20 control | 90%, 80% | `2ef6880` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 98.8% | `0596ba6` | met |

`PHASES` is 8: the first full synthesis gave 141,408 cells at 16 phases
(`scripts/synth_check.sh`), and 8, the lowest allowed, comes nearest the
planned 50,000.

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
| `scripts/` | lint, synthesis and floorplan checks |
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
| `make synth floorplan place` | the flow stages, each saving a database in `build/flow/` |
| `make cases` | regenerates `tests/cases/` from the model |
