#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT       = Path(__file__).resolve().parent.parent
BUILD      = ROOT / "build" / "checks"
FINAL_DB   = ROOT / "build" / "flow" / "6_final.odb"
PLACED_DB  = ROOT / "build" / "flow" / "3_place.odb"
BENCH      = ROOT / "tb" / "checks" / "rcw_scan_tb.sv"
SRAMS      = [ROOT / "tb" / "models" / "fakeram_256x128.v",
              ROOT / "tb" / "models" / "fakeram7_256x34.v"]
CELLS      = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

CHAINS         = 8
CLOCK_TO_Q_NS  = 0.05
BURST          = 16
REPORTED_BITS  = 5

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FLOP      = re.compile(r"^(SDF[HL]|DFF\w*Q)N?x\d+_ASAP7_75t_\w+$")
BUFFER    = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER  = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
VT_SUFFIX = re.compile(r"(\b\w+_ASAP7_75t_)(L|SL)\b")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN      = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN   = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "endmodule"}


def net_key(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


class Netlist:

    def __init__(self, path):
        self.path       = path
        self.statements = path.read_text().split(";")
        self.cells      = {}
        self.pins       = {}
        self.sinks      = {}
        self.alias      = {}
        self.statement_of = {}

        for index, statement in enumerate(self.statements):
            match = ASSIGN.match(statement)
            if match:
                self.union(net_key(match.group(1)), net_key(match.group(2)))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, body = match.groups()
            name = net_key(name)
            self.cells[name] = cell
            self.statement_of[name] = index
            self.pins[name] = {pin: net for pin, net in PIN.findall(body)}

        for name, cell in self.cells.items():
            if SCAN_FLOP.match(cell):
                watched = ["SI"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                watched = ["A"]
            else:
                continue
            for pin in watched:
                if pin in self.pins[name]:
                    net = self.find(net_key(self.pins[name][pin]))
                    self.sinks.setdefault(net, []).append((name, pin))

    # Nets joined by assign statements
    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first  = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[first] = second

    def net(self, instance, pin):
        text = self.pins[instance].get(pin)
        return None if text is None else self.find(net_key(text))

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each with the inversion of its path
def reach(netlist, net, outputs):
    found = []
    stack = [(net, 0)]
    seen  = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inverted))
        for instance, pin in netlist.sinks.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SI":
                found.append(("flop", instance, inverted))
                continue
            output = netlist.net(instance, "Y")
            if output is not None:
                stack.append((output, inverted ^ bool(INVERTER.match(cell))))
    return found


def trace(netlist):
    outputs = {netlist.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    chains  = []
    owner   = {}
    for index in range(CHAINS):
        flops    = []
        inverted = 0
        net      = netlist.find(f"scan_in[{index}]")
        where    = f"scan_in[{index}]"
        while True:
            found = reach(netlist, net, outputs)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                fail(f"chain {index}: {where} reaches {targets} after {len(flops)} flops")
            kind, target, path_inverted = found[0]
            inverted ^= path_inverted
            if kind == "port":
                if target != index:
                    fail(f"chain {index}: {where} reaches scan_out[{target}]")
                break
            if target in owner:
                fail(f"chain {index}: flop {target} is already on chain {owner[target]}")
            owner[target] = index
            flops.append(target)
            inverted ^= 1
            net   = netlist.net(target, "QN")
            where = target
        chains.append({"flops": flops, "inverted": inverted})

    unchained = [name for name in netlist.scan_flops() if name not in owner]
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    return chains

# ----------------------------------------------------------------------------
# Simulation copy
# ----------------------------------------------------------------------------

# Every Vt variant maps to the kit's RVT model, and taps, fill and decaps are
# left out. Each flop output reaches its net through a 50 ps delay, because a
# flop behind more zero-delay clock buffers than its neighbour would otherwise
# sample the neighbour's new value.
def write_simulation_copy(netlist, folder, moved=None):
    statements = list(netlist.statements)
    delayed    = []
    for name, cell in netlist.cells.items():
        if PHYSICAL.match(cell) and not netlist.pins[name]:
            statements[netlist.statement_of[name]] = ""
        if not FLOP.match(cell) or not netlist.pins[name].get("QN", "").strip():
            continue
        wire  = f"flop_qn_{len(delayed)}"
        index = netlist.statement_of[name]
        delayed.append((wire, netlist.pins[name]["QN"].strip()))
        statements[index] = re.sub(r"\.QN\s*\([^()]*\)", f".QN({wire})", statements[index])

    if moved:
        instance, net_text = moved
        index = netlist.statement_of[instance]
        statements[index] = re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({net_text})", statements[index])

    first = min(netlist.statement_of.values())
    added = []
    for wire, net_text in delayed:
        if net_text.startswith("\\"):
            net_text += " "
        added.append(f"\n wire {wire};\n assign #{CLOCK_TO_Q_NS} {net_text} = {wire};")
    statements[first] = "".join(added) + statements[first]

    text = "`timescale 1ns/1ps\n" + ";".join(statements)
    (folder / "netlist.v").write_text(VT_SUFFIX.sub(r"\1R", text))

# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

# Each chain gets a short burst of 0011 and then a single one, in zeros. The
# burst phase and the position of the one differ per chain, so crossed chains
# cannot match. Every flop still sees the whole burst pass, and the burst is
# kept short because each toggling flop costs simulation time in the logic
# behind it.
def patterns(longest):
    cycles = longest + BURST + 4 + 3 * CHAINS
    inputs = []
    for chain in range(CHAINS):
        bits = [((cycle + chain) >> 1) & 1 for cycle in range(BURST)]
        bits += [0] * (cycles - BURST)
        bits[BURST + 2 + 3 * chain] = 1
        inputs.append(bits)
    return cycles, inputs

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def write_netlist(database, netlist):
    if netlist.exists() and netlist.stat().st_mtime > database.stat().st_mtime:
        return
    written = netlist.with_suffix(".part")
    script  = BUILD / "write_netlist.tcl"
    log     = BUILD / "write_netlist.log"
    script.write_text(f"read_db {database}\nwrite_verilog {written}\n")
    with log.open("w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not written.exists():
        fail(f"openroad cannot write the netlist of {database}, see {log}")
    written.rename(netlist)


def simulate(folder, cycles, inputs):
    stimulus = folder / "stimulus.hex"
    response = folder / "response.txt"
    with stimulus.open("w") as handle:
        for cycle in range(cycles):
            value = sum(inputs[chain][cycle] << chain for chain in range(CHAINS))
            handle.write(f"{value:02x}\n")

    started = time.time()
    program = folder / "shift.vvp"
    sources = [str(BENCH), str(folder / "netlist.v")] + [str(CELLS / name) for name in CELL_FILES] + [str(path) for path in SRAMS]
    log = folder / "compile.log"
    with log.open("w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-I", str(BENCH.parent), "-s", "rcw_scan_tb", "-o", str(program)] + sources,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"iverilog failed, see {log}")
    compiled = time.time()

    log = folder / "simulation.log"
    with log.open("w") as handle:
        result = subprocess.run(["vvp", "-n", str(program), f"+stimulus={stimulus}", f"+response={response}",
                                 f"+cycles={cycles}"],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=folder)
    if result.returncode != 0:
        fail(f"simulation failed, see {log}")

    rows = response.read_text().split()
    if len(rows) != cycles:
        fail(f"{len(rows)} of {cycles} cycles in {response}")
    print(f"scan: compiled in {compiled - started:.0f} s, simulated in {time.time() - compiled:.0f} s")
    return [[row[CHAINS - 1 - chain] for row in rows] for chain in range(CHAINS)]


# Output cycle t of a chain of length L carries input bit t - L
def compare(chains, cycles, inputs, outputs):
    failures = 0
    for index, chain in enumerate(chains):
        length   = len(chain["flops"])
        reported = 0
        wrong    = 0
        for cycle in range(length, cycles):
            bit      = cycle - length
            expected = str(inputs[index][bit] ^ chain["inverted"])
            if outputs[index][cycle] != expected:
                wrong += 1
                if reported < REPORTED_BITS:
                    print(f"scan: chain {index} bit {bit} came out at cycle {cycle} as {outputs[index][cycle]}, expected {expected}")
                    reported += 1
        if wrong:
            print(f"scan: chain {index} has {wrong} wrong bits of {cycles - length}")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flush patterns through every scan chain of a netlist")
    parser.add_argument("design", nargs="?", type=Path,
                        default=FINAL_DB if FINAL_DB.exists() else PLACED_DB,
                        help="netlist (.v) or database (.odb), by default the final or else the placed database")
    parser.add_argument("--cut", action="store_true",
                        help="simulate a copy in which one flop skips its predecessor, which must fail")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    started = time.time()

    design = args.design.resolve()
    if not design.exists():
        fail(f"{design} does not exist")
    if design.suffix == ".odb":
        netlist_path = BUILD / f"{design.stem}.v"
        write_netlist(design, netlist_path)
    else:
        netlist_path = design
    netlist = Netlist(netlist_path)
    chains  = trace(netlist)

    print(f"scan: {netlist_path}")
    print("scan: chain  length  inverted  last flop")
    for index, chain in enumerate(chains):
        inverted = "yes" if chain["inverted"] else "no"
        print(f"scan: {index:5d}  {len(chain['flops']):6d}  {inverted:>8}  {chain['flops'][-1]}")

    folder = BUILD / ("scan_cut" if args.cut else "scan")
    folder.mkdir(exist_ok=True)

    # Moved scan input
    moved = None
    if args.cut:
        flops     = chains[CHAINS // 2 - 1]["flops"]
        position  = len(flops) // 2
        instance  = flops[position]
        net_text  = netlist.pins[flops[position - 1]]["SI"].strip()
        if net_text.startswith("\\"):
            net_text += " "
        moved     = (instance, net_text)
        print(f"scan: cut copy, flop {position} of chain {CHAINS // 2 - 1} ({instance}) skips its predecessor")

    write_simulation_copy(netlist, folder, moved)
    longest         = max(len(chain["flops"]) for chain in chains)
    cycles, inputs  = patterns(longest)
    outputs         = simulate(folder, cycles, inputs)
    failures        = compare(chains, cycles, inputs, outputs)

    total = sum(len(chain["flops"]) for chain in chains)
    print(f"scan: {CHAINS} chains, {total} flops, {cycles} shift cycles at 100 MHz, {time.time() - started:.0f} s")
    if failures:
        fail(f"{failures} chains shift wrongly")
    print("scan: PASS")


if __name__ == "__main__":
    main()
