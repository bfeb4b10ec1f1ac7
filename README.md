# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-17 (`57579a5`, release 1.0's RTL), the same picture as route-16's](runs/final.png)

## Status

The RTL is complete at full size, with every unit, all nine macros and
`PHASES` = 8. It was frozen at commit `6426048` and has changed three
times since, each time for a reason from a report (section RTL freeze).
The block is **not signed off**. Release 1.0 (`b970b03`) is made from
route-17's build, and its rtl check fails (section Release run). The RTL
change that closes that check, `e411ab1`, has no routed sign-off run yet.

At `e411ab1` the RTL describes the registers that are built: no register
repeats another or holds a constant without reset, and
`signoff/rcw.toml` has no `[[retimed]]` entry. Synthesis keeps the same
23,092 flip-flops with the default settings and with
`SYNTH_KEEP_FLOPS=1`, and gives 117,888 cells and 27,235.1 um2, 52.7% of
the frozen core at the floorplan (synth-18). The rtl check on that
floorplan's database proved 446 of 446 outputs, 23,089 of 23,093
registers (the other four on 20,000 random cycles) and 1,157 of 1,157
macro inputs (rtl-18); its only failure was the pending row, which is
removed. The bench's output records of `b970b03` and `e411ab1` are
identical on the workload and a backpressure run (runs/compare-18.txt).

route-18, a plain `make signoff` of `1d3cf89` from an empty build
folder, reached the third ECO round: the tree at +10.15 ps, global route
at -13.97 ps, detailed route with 0 violations (router peak 31.7 GB) and
-79.4 ps setup at SS on the routed database, against route-17's
+10.05, -13.67 and -69.4 ps. Its machine took about twice route-17's
time for each stage, and the run was stopped with the session in the
third round's route, after -35.0 and -29.5 ps at SS on the first two
rounds' routes (route-17: -20.4 and -4.3 ps) (runs/runs.rst, route-18). No final database,
sign-off run or release 1.1 exists for the new RTL.

The figures below are route-17's on the RTL of release 1.0 (`57579a5`,
`make signoff` from an empty build folder in 3 h 37 min, which repeated
route-16 to the digit). Its sign-off run ended in `SIGNOFF OPEN rcw (not
signed off): 26 passed; open: rtl`:

- Setup at SS in `func` is +1.0 ps, hold at least +10.2 ps at SS, TT and
  FF in both modes.
- No pin is over the slew or capacitance limit (worst 319.1 ps against 320
  at SS). Clock slew is at most 38.7 ps at TT.
- The router left 0 violations, the drc check found no violation in its
  windows, LVS and the layout against the GDS pass, and static IR drop is
  2.39%.
- The project's scripts passed: the scan shift (8 chains, 23,111 flops,
  3,179 shift cycles), four-state (18 control outputs known for 60
  cycles), the layout check (57.4% of the core), the clock report at SS,
  TT and FF (1,001 of 1,001 port registers ungated) and the views check
  (66 ports, 565 pins).

Open:

- A full `make signoff` and the release run on the RTL of `e411ab1`
  (release 1.1). Every final timing, layout and power figure of that RTL
  is unmeasured. At route-18's machine speed the
  command takes about seven hours.
- Mutants: 27 of 30 over all modules (90.0%, bar 85%) and 20 of 20 in
  control logic, one fewer than route-17's 28 of 30. The draw changes
  with the RTL, and the new survivor, a retile segment placed 64 rows off
  its pointer, changes nothing at the ports (verification document,
  section 6.5).
- The rtl check rests on 20,000 random cycles, not a proof, for four
  registers of `u_track` (rtl-18).
- The ECO stage's segmentation fault with jemalloc at 14 threads is in
  OpenROAD, and its cause has not been found; the repair session runs
  without jemalloc.
- The block is flat. It has no hierarchy, so the flat timing across a
  hierarchy that a partitioned design needs has nothing to cover here.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

Closed:

- On release 1.0's RTL: every timing, electrical, clock, routing, DRC,
  LVS, IR drop, power, crossings, equivalence, gate-level, structure,
  macro and constraint check of the sign-off, in route-16's and route-17's
  runs.
- On `e411ab1`'s RTL: the rtl check on the floorplan's database (rtl-18).
- All twelve testbench runs pass on the RTL of `e411ab1` with the bench of
  `3da5316` (16 items), and coverage is 99.8% of lines and 99.1% of
  branches (`signoff run --only lock,design,bench,mutants,coverage`).
- Router memory on a 48 GB machine without swap: 32.1 GB in the router's
  own count in route-13 and route-14, 33.2 GB resident in each ECO route.
- The Murphi models of completion pass, and each fails on its planted
  faults.

## Targets and results

The following table gives each target against its measured figure, from
route-17's sign-off run on `57579a5` (release 1.0's RTL) unless the row
names another run. route-18 on the RTL of `e411ab1` did not reach its
sign-off run, so these figures are not yet measured for that RTL.
route-17 repeated route-16 (`e65e3ef`) to the digit, sign-off figures,
tree reports and layout picture alike.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup +1.0 ps at SS in `func` (worst `u_input.beat[70]` to `u_hscale.candidate[19]`), +141.3 ps at TT, +211.8 ps at FF | route-17, `57579a5` | met |
| Core clock, global route | WNS within 50 ps at SS | -13.7 ps, TNS -0.058 ns, propagated clocks | grt-15, `b4690ec`; repeated in route-14 | met |
| Hold | closed at every corner | +31.3 ps at SS, +20.1 ps at TT, +10.2 ps at FF in `func` and `shift` | route-17 | met |
| Routability | no overflow at global routing | 0 overflow: `global_route` runs without `-allow_congestion`, so any overflow stops the stage, and route-14's went through | route-14, `6dab4ef` | met |
| Detailed routing | no violation | 0 router violations, routing check passes, 1,078,111 um of wire and 1,555,397 vias | route-17 | met |
| DRC | no error beyond a stock block's | 0 violations in the windows drawn | route-17 | met |
| LVS and GDS | every wire of the database in the GDS | lvs passes | route-17 | met |
| Shift mode | 100 MHz, both clocks | setup +293.6 ps at SS, hold +10.2 ps at FF | route-17 | met |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-17 | met |
| Clock insertion (closure goal) | mean `clk` arrival at most about 550 ps at SS, spread no wider than route-6's | SS 471.6 / 503.5 / 541.9 ps (min, mean, max), spread 70.3 ps; TT 345.7 / 370.7 / 402.4 ps (56.6); FF 273.5 / 294.8 / 323.4 ps (49.8); route-6: 976.0 ps mean, spread 110.6 ps at SS | route-17 final wires (`make tree`) | met |
| Hold buffers (closure goal) | under half of route-6's 24,133 after global routing | 1,041 after global routing (41 at SRAM inputs, 534 between registers, 133 at ports, 333 elsewhere), 1,054 on the final wires | route-14 (grt-15's figures), route-17 | met |
| Port registers | ungated, near the mean arrival | port skew at most 28.5 ps at SS against 50 ps (970 `clk` port registers) | route-17 | met |
| Clock slew | at most 60 ps at TT | 38.7 ps | route-17 | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes (21 of 21) | route-17 | met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over; worst 319.1 ps against 320 ps and 17.84 fF against 23.04 fF | route-17 | met |
| Port buffers | a buffer at each port that meets logic | port_buffers passes | route-17 | met |
| Power | on the workload at 1.0 GHz | 71.43 mW at TT, an estimate: the SRAMs count at the limits file's figures | route-17 | measured |
| Static IR drop | at most 3% per rail | 2.39% | route-17 | met |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-17 (bench) | met |
| Outline | 1.6:1 at 53%, layout check at most 58% of the core | die 303.264 by 189.540 um (57,480.7 um2); 57.4% of the core in the layout check (57.8% in sign-off's count, which includes the taps) | route-17 | met |
| Signal layers | M1 to M7 | signal wires on M2 to M7, supplies on M8 and M9 | route-17 | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 90.9%, LVT 6.8%, SLVT 2.3% of 136,381 placed cells, after the leakage recovery | route-17 | met |
| Leakage | recovered with every target held | standard cells at TT 0.1727 to 0.0776 mW, at SS 1.2947 to 0.7366 mW; setup at SS +0.9 to +1.0 ps | route-17 | met |
| Router memory | a fresh 48 GB machine, no step by hand | router peak 32.1 GB; each ECO route 33.1 to 33.2 GB resident; no swap | route-14 to route-17 | met |
| Cells | at most 150,000 synthesized | 117,888 | synth-18, `e411ab1` | met |
| Equivalence with the RTL | the rtl check | 17 outputs, 1,658 registers and 556 macro inputs not proved on release 1.0; on `e411ab1`'s floorplan 446 of 446 outputs, 23,089 of 23,093 registers (4 on random cycles), 1,157 of 1,157 macro inputs | route-17; rtl-18, `e411ab1` | met at the floorplan, open on a final database |
| Gate-level runs | every run on both netlists | 24 of 24 | route-17 | met |
| Mutants | 85% of 30, 70% of 20 control | 90.0% (27 of 30), 100% | `e411ab1` with the bench of `3da5316` (`--only`) | met |
| Coverage | 90% lines and branches | lines 99.8%, branches 99.1% | `e411ab1` with the bench of `3da5316` (`--only`) | met |

## Release run

The first release run, `signoff run signoff/rcw.toml --release` from the
checkout of `0ac2f62` on route-16's build folder, ended in `SIGNOFF FAIL
rcw (not signed off): 28 passed; failed: rtl`. Every check but rtl passed,
the lock check among them, and the release bars fail an open item.

**Release 1.0 is commit `b970b03`** (tag `release-1.0`), built by
route-17, and it is **not signed off**. Its release run, `signoff run
signoff/rcw.toml --release` from the checkout of `b970b03` on route-17's
build folder, took 18 min 34 s and ended in `SIGNOFF FAIL rcw (not signed
off): 28 passed; failed: rtl` (runs/runs.rst, route-17r). Every other
check passed, the lock and record checks among them.

Since `e411ab1` the RTL differs from release 1.0's, so the release's
database no longer matches the checkout. Release 1.1 is to be the first
`make signoff` of the new RTL that ends in SIGNOFF PASS, with its release
run; it has not been made. `make signoff` (since `1d3cf89`) is the release
command: its defaults are route-17's settings, six make jobs for the
stages, 14 threads and `--record`.

The drc check draws 118 of the die's 589 windows for each seed. On
route-16's database it passed with the default seed and with seeds 2 and
3 (`signoff run --only drc --seed N`, each with its own `--out`).

## RTL freeze

The RTL was frozen at commit `6426048`. The flow of commit `1a390bd`
synthesized it to 116,330 cells, whose cells and macros took 28,960.7 um2
at the floorplan. At 53% utilization and 1.6:1 with the long edge north,
that gave a die of 303.264 by 189.540 um, a die_area_um2 of 57,480.7, and a
core of 298.944 by 185.220 um. The derivation is in the budgets document,
section 4. The outline is a constant of `flow/floorplan.tcl` and of the
limits, and `scripts/check_layout.py` holds every later database to it.

Three changes to the RTL have been made since, each for a reason from a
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

The third change, at `e411ab1`, is the reason release 1.0 was not signed
off. Its rtl check left 17 outputs, 1,658 registers and 556 macro inputs
unproved, because 486 registers of the RTL had no partner in the netlist:
synthesis had merged them with registers that they repeat, or replaced
them by the constant that is all they ever load. An RTL that describes
registers the block does not build is a defect of the RTL. Each such
register is now gone, and the register it repeated or its constant is
read in its place (runs/runs.rst, synth-18 and rtl-18). Among them are
the three copies of the write slot that `5db7c16` added, which never
reached the netlist, and the filter lanes' copies of the shared Booth
digits. The function, the cycle timing and the throughput are unchanged:
the bench's output records of `b970b03` and `e411ab1` are identical on
the workload and on a backpressure run (`scripts/compare_outputs.sh`,
runs/compare-18.txt). Synthesis now keeps the same 23,092 flip-flops with
the default settings and with `SYNTH_KEEP_FLOPS=1`, and gives 117,888
cells and 27,235.1 um2 (synth-18).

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
| `make synth floorplan place cts grt route eco leak final gds` | the flow stages (`SYNTH_KEEP_FLOPS=1` keeps every RTL flip-flop in synthesis; since `e411ab1` it keeps the same flip-flops as the default), each saving a database in `build/flow/` and rerun when the content of its inputs changes; `ROUTE_ITERATIONS` (default 64) and `ANTENNA_ROUNDS` (default 3) end the router early. `eco` is the timing ECO on the routed database in three rounds, each repairing the previous round's extracted routes, and `leak` the leakage recovery by Vt swaps on the last round's database, from which the final views are taken; `ECO=0`, `1` or `2` sets the number of rounds |
| `make views` | hand-off views in `build/flow/views/`: Liberty at SS, TT and FF (one session a corner), abstract LEF, the SDC of `func` and `shift`, and links to the GDS, netlist and SPEF |
| `make tree` | clock insertion, clock cells and hold buffers at SS, TT and FF after the tree, after the global-route repair and on the final wires (`build/flow/reports/*_tree_*.rpt`) |
| `make checks` | the project's own scan shift, four-state, layout, clock report and views scripts on the final database |
| `make signoff` | the release command: everything from synthesis to GDS, the views and the tree figures (six make jobs, 14 threads a stage), then `signoff run signoff/rcw.toml --record` with every check (14 cores), and `make checks` |
| `scripts/compare_outputs.sh OLD NEW` | builds the bench with two RTL versions and compares the cycle of every output beat, burst, `pic_done` and ring byte on the workload and backpressure runs |
| `scripts/flop_names.py A.v B.v` | the flip-flops of two synthesized netlists compared by name (for `SYNTH_KEEP_FLOPS=0` against `1`) |
| `make cases` | regenerates `tests/cases/` from the model |
