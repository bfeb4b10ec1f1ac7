# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-20c (`eb5fc88`)](runs/final.png)

## Status

The RTL is complete at full size, with every unit, all nine macros and
`PHASES` = 8. The block is **signed off** on route-20c: its sign-off run
ended in `SIGNOFF PASS rcw: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record`, and the project's scripts
passed on its final database. Release 1.1 (`42510cc`) is made from it
(section Release run).

The figures of this README come from route-20c, unless a row names
another run. route-20c is `make signoff` at `eb5fc88` in a copy of
route-19's build folder. route-19 was `make signoff` from an empty build
folder on a clean clone of `b5c2f70` (the RTL of today), continued at
`cc2101a` through its first ECO round's route. The flow files of every
stage up to that route have the same content at `eb5fc88`, so every stamp
held and make ran the leak stage and everything after it (runs/runs.rst,
route-20c). route-20, `make signoff` from an empty build folder on a
clean clone of `b8eae0f`, built a leak-stage database, final DEF and final
netlist byte for byte equal to route-20c's. Its sign-off run, started
from the checkout of `b8eae0f` with the old pending row of setup, failed
on that row alone (nothing fails under it) and passed every other check.

- Setup at SS in `func` is +10.0 ps, hold at least +6.6 ps (FF), at every
  corner in both modes. The leak stage closed the first ECO round's
  -36.0 ps by making 1,018 cells on the failing paths one Vt faster, which
  keeps every wire and so the extraction, and then recovered leakage with
  every check held.
- The rtl check passes: 446 of 446 outputs, 23,089 of 23,093 registers
  (four `u_track.rows_done` bits on random cycles) and 1,157 of 1,157
  macro inputs.
- No pin is over the slew or capacitance limit (worst 319.8 ps against
  320 at SS). Clock slew is at most 45.1 ps at TT, port skew 30.3 ps at SS.
- The routing check finds 0 opens, shorts or rule violations, the drc
  and lvs checks pass, and static IR drop is 2.34%.
- The project's scripts passed on the final database: the scan shift (8
  chains, 23,086 flops, 3,176 shift cycles), four-state (18 control
  outputs known for 60 cycles), the layout check (56.7% of the core), the
  clock report at SS, TT and FF (989 of 989 port registers ungated) and
  the views check.

Open:

- The ECO route ended with 610 of the router's own markers, 154 of them
  shorts, most in the 24 um channel between `u_vscale.g_bank[3]` and
  `u_retile.rt_bank_0`, while the routing, drc and lvs checks find none on
  the final database. At three of the short markers the final DEF shows
  the two nets' wires apart. The other markers have not been examined.
- The testbench cannot run a picture that writes no display data: its
  display slave never counts such an image as complete (verification
  document, section 4.1).
- Mutants: 27 of 30 over all modules (90.0%, bar 85%) and 20 of 20 in
  control logic. The three survivors change nothing at the ports
  (verification document, section 6).
- The rtl check rests on random cycles, not a proof, for four registers
  of `u_track`.
- The ECO stage's segmentation fault with jemalloc at 14 threads is in
  OpenROAD, and its cause has not been found; the repair session runs
  without jemalloc.
- The block is flat. It has no hierarchy, so the flat timing across a
  hierarchy that a partitioned design needs has nothing to cover here.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

Closed:

- Setup at SS in `func`, open since route-18, with one ECO round and the
  leak stage's setup repair by Vt (`433c9ff`, `b8eae0f`).
- The specification's `pic_done` latency is stated as bounds from port
  events (specification, section 5), and the response latencies covered
  are the least over fourteen picture sizes (budgets, section 1.3,
  latency-20).
- Both AXI4 masters take a burst's W credit from its command, so W beats
  can lead, follow or come with their AW, and a slave that waits for
  WVALID before AWREADY no longer hangs them. The status snapshot keeps
  running through `rst_n` alone and reads 0 within 1 us, and the core
  never changes it while the ring node may load it.
  Each has a bench run that fails on the RTL before `b5c2f70` (runs/runs.rst,
  synth-19).
- All twelve testbench runs pass (16 items), coverage is 99.8% of lines
  and 99.1% of branches, and the gatesim check passes 24 of 24 on both
  netlists.
- Every timing, electrical, clock, routing, DRC, LVS, IR drop, power,
  crossings, equivalence, rtl, structure, macro and constraint check.
- The Murphi models of completion pass, and each fails on its planted
  faults.

## Targets and results

The following table gives each target against its measured figure, from
route-20c's sign-off run (`make signoff` at `eb5fc88` on route-19's
build, RTL of `b5c2f70`) unless the row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup +10.0 ps at SS in `func` (worst `u_vscale.slot_delay[0]` to `u_vscale.g_bank[2]`'s write data), +139.3 ps at TT, +205.5 ps at FF | route-20c | met |
| Core clock, global route | WNS within 50 ps at SS | -2.36 ps, TNS -5.08 ps, propagated clocks | route-19 | met |
| Hold | closed at every corner | +27.0 ps at SS, +14.4 ps at TT, +6.6 ps at FF in `func` and `shift` | route-20c | met |
| Routability | no overflow at global routing | 0 overflow: `global_route` runs without `-allow_congestion`, so any overflow stops the stage | route-19 | met |
| Detailed routing | no violation | routing check: 0 opens, 0 shorts, 0 rule violations, 1,043,093 um of wire; the router's own count ended at 0 on the main route and at 610 on the ECO route (section Status) | route-20c | met in the check, open in the router |
| DRC | no error beyond a stock block's | drc passes in the windows drawn | route-20c | met |
| LVS and GDS | every wire of the database in the GDS | lvs passes | route-20c | met |
| Shift mode | 100 MHz, both clocks | setup +639.1 ps at SS, hold +6.6 ps at FF | route-20c | met |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-20c | met |
| Clock insertion (closure goal) | mean `clk` arrival at most about 550 ps at SS, spread no wider than route-6's | SS 452.6 / 488.5 / 519.8 ps (min, mean, max), spread 67.2 ps; TT 333.6 / 357.9 / 382.4 ps (48.8); FF 263.6 / 283.7 / 304.7 ps (41.1); route-6: 976.0 ps mean, spread 110.6 ps at SS | route-20c final wires (`make tree`) | met |
| Hold buffers (closure goal) | under half of route-6's 24,133 after global routing | 721 after global routing (19 at SRAM inputs, 328 between registers, 119 at ports, 255 elsewhere), 725 on the final wires | route-19, route-20c | met |
| Port registers | ungated, near the mean arrival | port skew at most 30.3 ps at SS against 50 ps (958 `clk` port registers) | route-20c | met |
| Clock slew | at most 60 ps at TT | 45.1 ps | route-20c | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes (21 of 21) | route-20c | met |
| Slew and capacitance | Liberty and SDC limits | 0 pins over; worst 319.8 ps against 320 ps and 18.1 fF against 23.04 fF | route-20c | met |
| Port buffers | a buffer at each port that meets logic | port_buffers passes | route-20c | met |
| Power | on the workload at 1.0 GHz | 70.22 mW at TT, an estimate: the SRAMs count at the limits file's figures | route-20c | measured |
| Static IR drop | at most 3% per rail | 2.34% on VDD, 2.18% on VSS | route-20c | met |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-20c (bench) | met |
| Outline | 1.6:1 at 53%, layout check at most 58% of the core | die 303.264 by 189.540 um (57,480.7 um2); 56.7% of the core in the layout check | route-20c | met |
| Signal layers | M1 to M7 | signal wires on M2 to M7, supplies on M8 and M9 | route-20c | met |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 90.9%, LVT 7.2%, SLVT 2.0% of 132,586 placed cells, after the leak stage | route-20c | met |
| Leakage | recovered with every target held | standard cells at TT 0.1758 to 0.0725 mW, at SS 1.3081 to 0.7035 mW; setup at SS -36.0 ps before the stage, +11.2 ps after its setup repair, +10.0 ps after the recovery | route-20c | met |
| Router memory | a fresh 48 GB machine, no step by hand | router peak 31.7 GB; each ECO route 32.6 GB resident; no swap | route-19 | met |
| Cells | at most 150,000 synthesized | 117,837 | route-19 (synth-19) | met |
| Equivalence with the RTL | the rtl check | 446 of 446 outputs, 23,089 of 23,093 registers (4 on random cycles), 1,157 of 1,157 macro inputs on the final database | route-20c | met |
| Gate-level runs | every run on both netlists | 24 of 24 | route-20c | met |
| Mutants | 85% of 30, 70% of 20 control | 90.0% (27 of 30), 100% | route-20c | met |
| Coverage | 90% lines and branches | lines 99.8%, branches 99.1% | route-20c | met |
| Response latency | the input keeps pace with the memory's latency (budgets, section 1.3) | least over 14 picture sizes: display 288 cycles at ratio 1.0 and 1,516 at 4.0; reference 1,518 and 1,516 | latency-20, `b8eae0f` | measured |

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
database no longer matches the checkout.

**Release 1.1 is commit `42510cc`** (tag `release-1.1`), built by
route-20c, and it is **signed off**. Its release run, `signoff run
signoff/rcw.toml --release -j 14` from the checkout of `42510cc` on
route-20c's build folder, took 29 min 47 s and ended in `SIGNOFF PASS rcw:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the
lock and record checks among the passed. route-20c's build keeps route-19's
stages up to the first ECO round's route, which ran from an empty build
folder at `b5c2f70` and `cc2101a` with the same flow files (runs/runs.rst,
route-20c). `make signoff` is the release command: its defaults are one
ECO round, the leak stage's setup repair, six make jobs for the stages,
14 threads and `--record`.

The drc check draws 118 of the die's 589 windows for each seed. On
route-16's database it passed with the default seed and with seeds 2 and
3 (`signoff run --only drc --seed N`, each with its own `--out`).

## Scripts outside the build

The timing ECO is a stage of the flow (`flow/eco.tcl` and
`flow/eco_route.tcl`, up to five rounds), so every layout rebuilds from
`make`, and no patch or metal change lies outside it. The analysis
scripts below are not part of the build or of CI. Each runs at the commit
named, on the build of the run its record names.

| Script | Purpose | Commit | Record (runs/runs.rst) |
|---|---|---|---|
| `scripts/path_compare.tcl`, `.py` | stage delays of the worst paths on two parasitic sources | `4486057`, `968b359` | Estimate against extraction |
| `scripts/rc_correlate.tcl`, `.py` | wire RC by layer, estimate against extraction | `19af6dd` | Estimate against extraction |
| `scripts/slew_causes.tcl` | slew and capacitance violators by cause | `ad7f357` | route-11b's rtl, lvs and clock slew |
| `scripts/keep_flops_by_unit.tcl` | cost of keeping every RTL flip-flop, by unit | `f1b0c7a` | The rtl check: three attempts |
| `scripts/flop_names.py` | flip-flops of two netlists compared by name | `e411ab1` | synth-18 and rtl-18 |
| `scripts/compare_outputs.sh` | output timing of two RTLs on the bench | `811687f` | synth-19 |
| `scripts/latency_limits.sh` | response latency covered over picture sizes, `pic_done` latency against its bounds | `b8eae0f` | latency-20 |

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
| `make synth floorplan place cts grt route eco leak final gds` | the flow stages (`SYNTH_KEEP_FLOPS=1` keeps every RTL flip-flop in synthesis; since `e411ab1` it keeps the same flip-flops as the default), each saving a database in `build/flow/` and rerun when the content of its inputs changes; `ROUTE_ITERATIONS` (default 64) and `ANTENNA_ROUNDS` (default 3) end the router early. `eco` is the timing ECO on the routed database, one round by default (`ECO=0` to `5`), each round repairing the previous one's extracted routes, and `leak` closes the setup that the last round leaves by faster Vt on the failing paths and then recovers leakage by Vt swaps, on that round's database, from which the final views are taken; a Vt swap keeps its nets' wires, and only the nets of new cells and cells with a new footprint are routed again |
| `make views` | hand-off views in `build/flow/views/`: Liberty at SS, TT and FF (one session a corner), abstract LEF, the SDC of `func` and `shift`, and links to the GDS, netlist and SPEF |
| `make tree` | clock insertion, clock cells and hold buffers at SS, TT and FF after the tree, after the global-route repair and on the final wires (`build/flow/reports/*_tree_*.rpt`) |
| `make checks` | the project's own scan shift, four-state, layout, clock report and views scripts on the final database |
| `make signoff` | the release command: everything from synthesis to GDS, the views and the tree figures (six make jobs, 14 threads a stage), then `signoff run signoff/rcw.toml --record` with every check (14 cores), and `make checks` |
| `scripts/compare_outputs.sh OLD NEW` | builds the bench with two RTL versions and compares the cycle of every output beat, burst, `pic_done` and ring byte on the workload and backpressure runs |
| `scripts/flop_names.py A.v B.v` | the flip-flops of two synthesized netlists compared by name (for `SYNTH_KEEP_FLOPS=0` against `1`) |
| `make cases` | regenerates `tests/cases/` from the model |
