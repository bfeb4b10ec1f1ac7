# Monowai-RCW reconstruction writer

Monowai-RCW is the dual-output reconstruction writer of a multi-format video
decoder SoC. It takes reconstructed 64x64 CTUs (10-bit 4:2:0) from the
decoder back end and writes them twice over two AXI4 write masters: a
losslessly compressed reference copy in one 8 KiB slot per CTU, and a display
copy scaled down by a 4-tap, 8-phase polyphase filter in both directions,
reduced to 8 bits and written as three raster planes. A per-CTU-row
scoreboard pulses `pic_done` once both copies of a picture are in memory.
The block is hardened flat on ASAP7 at 1.0 GHz, with nine SRAM macros.

![Routed layout, route-6 (`2775a82`)](runs/final.png)

## Status

The RTL is complete at full size, with every unit and all nine macros and
`PHASES` = 8. It was frozen at commit `6426048` and has changed twice
since, each time for a reason from a report (section RTL freeze). The
design is not signed off.

The last full sign-off run is route-6: `make signoff
SIGNOFF_ARGS=--record SIGNOFF_CORES=14` from an empty build folder on a
clean clone of commit `2775a82`, in one go, in 4 hours 12 minutes. It
rebuilt every result from synthesis to the routed GDS and the hand-off
views on the frozen outline, ran `signoff run signoff/rcw.toml` with every
check in both modes at SS, TT and FF, and then the project's own scripts.
The sign-off run passed 24 checks, and drc and clocks passed every item
(`signoff run --only drc,clocks` on the same build at `61aff01`); slack and
electrical are open, and the layout check failed on utilization. The
section Targets and results and signoff/pending give route-6's figures,
each with the run and the commit that produced it; runs/runs.rst has the
records.

The flow has changed since `2775a82`, and no full run of the current flow
has reached the sign-off command yet. The changes, each judged at the tree
or at global route:

- The clock tree (`03ad391`): gates with many or far-flung sinks are
  copied at their registers, the builder's own latency balance is off, and
  the datapath gate hangs from the port.
- The scan chains are reordered along the tree (`8eb55ed`). The tree's hold
  repair fell from 12,889 buffers to 1,400 (cts-15 against cts-16) and the
  hold fix at global route from 10,482 to 531 (route-6 against route-8).
- The write selects of the line-context banks are registered (RTL,
  `c63fd15` and `5db7c16`), and the failing paths of route-6 left the list
  at global route (route-8).
- The ECO stage on the routed database is part of `make signoff`, the
  routing stages preload jemalloc and check memory and swap first
  (`5ca0961`), `make views` writes every hand-off view with its own check,
  and `make tree` writes the clock figures. The routing retry after
  `DRT-1231` now reads the router's own lines (`54f53c3`); before, it could
  not have matched.
- The tree is LVT, and the gates' own trees lose the builder's
  double-spacing rule (`4707d4d`). On place-12 the mean `clk` arrival at SS
  is 538.3 ps on the global routes against 633.7 ps, the spread 70.2 ps
  against 94.0 ps, and the hold buffers 1,194 against 1,623 (grt-13 against
  grt-12); setup at global route is -20.1 ps against -12.2 ps.

route-10 continued route-9's build (`5db7c16`'s netlist, cts-17's RVT
tree) into detailed routing. Its router's first two passes took 65 and 100
minutes (49,586 and 7,247 violations), twice route-5's, and it was stopped
in the third pass: no routed database of the current flow exists. A
profile puts 80% of the router's time in setting up its clips. route-11
ran `make signoff` from an empty build folder on `4707d4d` (LVT tree)
through global routing (grt-14): setup -18.9 ps (TNS 0.192 ns) and hold
+12.5 ps in `func`, 57.8% of the core, mean `clk` arrival 538.3 ps at SS
with a spread of 70.4 ps, and 1,207 hold buffers. Its router's first pass
took 29 minutes (44,239 violations), against route-10's 65. It was stopped
in the second pass for lack of time; no routed database, sign-off
run or own script exists from the current flow.

Closed so far:

- All twelve testbench runs pass on the RTL under `signoff` (16 items on
  `5db7c16`). They include the exact pacing of the specification at
  ratio 1.0 and the throughput figure `ctu_cycles` of 1,536 at the 8K
  operating point.
- The mutants check passes with 28 of 30 caught over all modules (93.3%)
  and 20 of 20 in control logic (100%), and the coverage check with 99.6%
  of lines and 99.0% of branches (`5db7c16`). The two survivors change
  nothing at the ports, for the reasons given in the verification
  document, section 6.
- Synthesis gives 120,175 cells (synth-5), within the size check's
  150,000.
- route-6's route converged with 0 violations after eight router
  iterations. LVS found no short or open, the routing check passed, and
  the drc check found no violation in the 118 of the die's 589 windows
  that its seed draws. The other 471 windows have not been checked.
- Static IR drop is 2.04% on VDD and 2.14% on VSS, both at
  `u_hscale.ec_ram` (route-6, limit 3%).
- Clock slew is within 60 ps at TT (57.5 ps, route-6) after repeaters on
  clock wires longer than 60 um; port skew passes at every corner (25.2 ps
  at SS against 50 ps).
- Every port that meets logic has a buffer (electrical check's
  port_buffers, route-6).
- Removal in `shift` at the reset synchronizers passes at every corner
  (route-6).
- In the full run on route-6, gatesim passes 24 of 24, and structure,
  rtl, crossings, equiv, macros, grid, power (65.75 mW on the workload) and
  the constraint checks pass.
- On route-6's final database the project's scan shift (eight chains,
  23,028 flops), four-state run and clock report pass; the layout check
  fails on utilization alone. Each script fails on its planted fault, and
  so does the new views check (on a model written from a placed
  database).
- The Murphi models of completion pass, and each fails on its planted
  faults.

Open:

- Setup at SS: route-6 missed by 85.4 ps on 526 endpoints (TNS 9.81 ns),
  at the line-context banks' write data. route-8's global route had
  -35.2 ps (TNS 0.78 ns) on other paths (`u_hscale.hp_valid` into
  `u_hscale.s1`, then `rec_valid` into `u_input`). Where the 65 ps
  between route-6's global route and its extracted wires came from has not
  been measured; `scripts/path_compare.tcl` is written for it.
- Hold: route-6 missed by 24.0 ps at SS and 14.7 ps at TT on `scan_in[1]`,
  and by 13.9 ps at FF on 20 endpoints in `u_ref_wr`. The reordered chains
  have not yet been through a route.
- Slew and capacitance: route-6 had 319 pins over the 320 ps slew limit at
  SS (worst 430.4 ps), 7 at TT and 4 at FF, and 3 pins over the
  capacitance limit. The global-route repair now keeps 20% in hand; not
  yet routed.
- Utilization: 58.6% of the core after routing in route-6, and 59.8% at
  route-8's global route, against the layout check's 58%.
- The mean `clk` arrival at SS is 538.3 ps on grt-14's global routes
  (LVT tree, `4707d4d`), under the goal of about 550 ps, against 633.7 ps
  with the RVT tree (grt-12); no detailed route has confirmed it.
- The ECO stage has not yet run through its own detailed route. The
  leakage recovery stage (`flow/leakage.tcl`, between the ECO and final
  stages) has run only on a placed database with estimated wires, where it
  took SLVT from 7.8% to 1.6% of the placed cells with every check held to
  10 ps of setup margin; it has not run on extracted wires. It clears the
  sign-off constraint helper's record of referenced port delays between
  modes, which that helper warns may crash OpenSTA; no crash was seen in
  three loads.
- The router peaks at 43.4 to 47.8 GB at 14 threads (route-6, route-8,
  route-9, route-10), whatever the thread count: it holds a quarter of the
  die's clips until each batch ends, and the batch size is not an option
  of `detailed_route` (runs/runs.rst, Router memory). A 48 GB machine has
  about 47 GB; the routing stages stop at once below 46 GB of memory and
  swap.
- A full run from an empty build folder has not ended since route-6. With
  the RVT tree the router's first two passes took 65 and 100 minutes
  (route-10), against route-5's 37 and 47; with the LVT tree and without
  the double-spacing rule on the gates' trees the first took 29 minutes
  (route-11). The whole route, the ECO stage's route and the leakage
  stage on extracted wires have not been timed.
- The hand-off views have been written from a placed database only; none
  exists yet from a routed database of the current flow.
- Below ratio 1.5 the right edge of each tile column and the bottom edge of
  the picture cost extra cycles (a known limitation, exact costs in the
  specification, section 8.2).

## Targets and results

The following table gives each target against its measured figure. The
sign-off figures come from the full `signoff run` of route-6, which
`make signoff` ran from an empty build folder at commit `2775a82`; the
figures of the current RTL (`5db7c16`) reach global routing (route-9 with
the RVT tree, grt-13 with the LVT tree of `4707d4d`) and are marked with
their run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 1.0 GHz at SS 0.63 V 100 C | setup -85.4 ps at SS in `func`, 526 endpoints, TNS -9.81 ns (bank write data behind the write slot select); +144.2 ps at TT, +215.5 ps at FF | route-6 sign-off, `2775a82` | open |
| Core clock, global route | WNS within 50 ps at SS | -18.9 ps, TNS -0.192 ns, propagated clocks (RVT tree: -12.2 ps, grt-12) | grt-14, `4707d4d` | met |
| Hold | closed at every corner | -24.0 ps at SS and -14.7 ps at TT (`scan_in[1]` into a scan input), -13.9 ps at FF (20 endpoints in `u_ref_wr`); removal in `shift` met | route-6 sign-off, `2775a82` | open |
| Routability | no overflow at global routing | 0 overflow | grt-10, `2775a82` | met |
| Detailed routing | no violation | 0 violations after eight iterations; routing and LVS checks pass, DRC passes on the 118 of 589 windows that the check draws | route-6, `2775a82` | met |
| Shift mode | 100 MHz, both clocks | setup +291.9 ps at SS; hold as in `func`; removal met | route-6 sign-off, `2775a82` | open (hold) |
| Ring clock | 100 MHz, asynchronous | crossings and constrained checks pass | route-6 sign-off, `2775a82` | met |
| Port registers | ungated, near the mean arrival | port skew 25.2 ps at SS, 15.2 ps at TT, 14.2 ps at FF against 50 ps | route-6 sign-off, `2775a82` | met |
| Clock insertion (closure goal) | mean `clk` arrival at most about 550 ps at SS, spread no wider than route-6's | LVT tree: 510.6 / 538.3 / 581.0 ps (min, mean, max) at SS, spread 70.4 ps; TT 54.6 ps, FF 50.1 ps. RVT tree (grt-12, `5db7c16`): 586.3 / 633.7 / 680.2 ps, spread 94.0 ps; route-6's tree 890.3 / 976.0 / 1000.9 ps, spread 110.6 ps at SS | grt-14, `4707d4d` (global routes) | met at global route, not yet routed |
| Hold buffers (closure goal) | under half of route-6's 24,133 after global routing | 1,207 (919 at the tree, 288 at global route) with the LVT tree; 1,623 with the RVT tree (grt-12) | grt-14, `4707d4d` | met |
| Clock slew | at most 60 ps at TT | 57.5 ps | route-6 sign-off, `2775a82` | met |
| Throughput | one 4x4 block per 4 cycles | `ctu_cycles` 1,536 at ratio 4.0 | route-6 sign-off (bench), `2775a82` | met |
| Port budgets | 400 ps rec, 500 ps AXI, 5 ns ring | sdc check passes | route-6 sign-off, `2775a82` | met |
| Port buffers | sign-off's electrical check: a buffer at each port that meets logic | port_buffers passes | route-6 sign-off, `2775a82` | met |
| Slew and capacitance | Liberty and SDC limits | 319 pins over 320 ps at SS (worst 430.4 ps), 7 at TT, 4 at FF; 3 pins over 23.04 fF (26.8 fF) | route-6 sign-off, `2775a82` | open |
| Outline | 1.6:1 at 53%, layout check at most 58% of the core | die 303.264 by 189.540 um (57,480.7 um2); 58.6% of the core after routing (route-6, `2775a82`); 53.1% at the floorplan and 57.9% after global routing (route-9, `5db7c16`); 57.8% after global routing with the LVT tree (grt-14, `4707d4d`) | route-6, route-9, route-11 | open |
| Signal layers | M1 to M7 | signal wires on M1 to M7 only, supplies on M8 and M9 (layout check) | route-6, `2775a82` | met |
| Static IR drop | at most 3% per rail | VDD 2.04%, VSS 2.14%, both at `u_hscale.ec_ram` | route-6 sign-off, `2775a82` | met |
| Power | on the workload at 1.0 GHz | 65.75 mW at TT, an estimate: the SRAMs count at the limits file's figures | route-6 sign-off, `2775a82` | measured |
| Vt mix | SLVT at most 25%, RVT at least 35% | RVT 89.3%, LVT 2.2%, SLVT 8.4% of placed cells | route-6, `2775a82` | met |
| Cells | at most 150,000 synthesized (1.5 times 100,000) | 120,175 | synth-5, `5db7c16` | met |
| Gate-level runs | every run on both netlists | 24 of 24 | route-6 sign-off, `2775a82` | met |
| Mutants | 85% of 30, 70% of 20 control | 93.3%, 100% | `signoff run --only` on `5db7c16` | met |
| Coverage | 90% lines and branches | lines 99.6%, branches 99.0% | `signoff run --only` on `5db7c16` | met |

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
routing stages preload. Only a `signoff` run that ends in SIGNOFF PASS is a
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
