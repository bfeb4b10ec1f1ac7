# ============================================================================
# check_floorplan.py  Floorplan, pin and scan targets of a placed database
# ============================================================================

# Run as: openroad -no_init -exit -python scripts/check_floorplan.py DB.odb

import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_RATIO      = 1.6
ASPECT_TOLERANCE  = 0.01
UTILIZATION_RANGE = (48.0, 58.0)   # percent, cells, taps and macros over the core
NORTH_STRIP_UM    = 15.0           # kept free of macros below the north core edge
MACRO_HALO_UM     = 1.08
PIN_CHANNEL_UM    = 12.0
CENTRE_CHANNEL_UM = 24.0
CHANNEL_SLACK_UM  = 0.11           # two sites of snapping
CENTRE_PINS_UM    = 5.0            # clocks and resets from the die centre
PIN_LAYER         = "M5"
SIGNAL_LAYERS     = {f"M{n}" for n in range(1, 8)}
SUPPLY_PIN_LAYER  = "M9"
CORE_CHAINS       = 7
CHAIN_SPREAD      = 0.01           # of the mean chain length

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def microns(value):
    return value / block.getDbUnitsPerMicron()


def master_name(inst):
    return inst.getMaster().getName()


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

die = block.getDieArea()
core = block.getCoreArea()
die_width = microns(die.dx())
die_height = microns(die.dy())
core_lx, core_ly = microns(core.xMin()), microns(core.yMin())
core_ux, core_uy = microns(core.xMax()), microns(core.yMax())
centre_x = (microns(die.xMin()) + microns(die.xMax())) / 2

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

aspect = die_width / die_height
check(abs(aspect - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE,
      f"outline: die is {die_width:.2f} by {die_height:.2f} um, ratio {aspect:.3f}")
check(die_width > die_height, "outline: the long edge is not north")

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]

area = sum(microns(inst.getMaster().getWidth()) * microns(inst.getMaster().getHeight())
           for inst in insts if not inst.getMaster().isFiller())
core_area = microns(core.dx()) * microns(core.dy())
utilization = 100 * area / core_area
check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
      f"utilization: {utilization:.1f}% of the core, target "
      f"{UTILIZATION_RANGE[0]:.0f} to {UTILIZATION_RANGE[1]:.0f}%")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------


def box(inst):
    bbox = inst.getBBox()
    return (microns(bbox.xMin()), microns(bbox.yMin()),
            microns(bbox.xMax()), microns(bbox.yMax()))


def bank_index(inst, unit):
    found = re.search(r"(\d+)", inst.getName()[len(unit):])
    return int(found.group(1)) if found else -1


def banks(unit):
    found = [inst for inst in macros
             if master_name(inst) == "fakeram_256x128" and inst.getName().startswith(unit)]
    return sorted(found, key=lambda inst: bank_index(inst, unit))


line_banks = banks("u_vscale")
retile_banks = banks("u_retile")
edge_rams = [inst for inst in macros if master_name(inst) == "fakeram7_256x34"]

check(len(line_banks) == 4, f"macros: {len(line_banks)} line-context banks, expected 4")
check(len(retile_banks) == 4, f"macros: {len(retile_banks)} retile banks, expected 4")
check(len(edge_rams) == 1, f"macros: {len(edge_rams)} edge-context macros, expected 1")
check(len(macros) == 9, f"macros: {len(macros)} in the database, expected 9")

for inst in macros:
    lx, ly, ux, uy = box(inst)
    check(core_lx <= lx and ux <= core_ux and core_ly <= ly and uy <= core_uy,
          f"macros: {inst.getName()} is not inside the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
          f"macros: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    check(uy <= core_uy - NORTH_STRIP_UM,
          f"macros: {inst.getName()} reaches into the north strip ({uy:.2f} um)")
    grid = db.getTech().getManufacturingGrid() or 1
    location = inst.getLocation()
    check(location[0] % grid == 0 and location[1] % grid == 0,
          f"macros: {inst.getName()} is off the manufacturing grid")

for index, inst in enumerate(macros):
    for other in macros[index + 1:]:
        a, b = box(inst), box(other)
        overlap = min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6
        check(not overlap, f"macros: {inst.getName()} overlaps {other.getName()}")

# West to east: line-context banks each facing a channel of its own, centre
# channel, retile pairs
row = line_banks + retile_banks
if len(row) == 8:
    for inst, orient in zip(row, ["R0"] * 4 + ["MY", "R0"] * 2):
        check(inst.getOrient() == orient,
              f"macros: {inst.getName()} is {inst.getOrient()}, expected {orient}")
        check(abs(box(inst)[1] - core_ly) < 1e-6,
              f"macros: {inst.getName()} is not flush with the south core edge")
    gaps = [box(east)[0] - box(west)[2] for west, east in zip(row, row[1:])]
    planned = [PIN_CHANNEL_UM, PIN_CHANNEL_UM, PIN_CHANNEL_UM, CENTRE_CHANNEL_UM,
               PIN_CHANNEL_UM, 0, PIN_CHANNEL_UM]
    for (west, east), gap, plan in zip(zip(row, row[1:]), gaps, planned):
        check(plan <= gap <= plan + CHANNEL_SLACK_UM,
              f"macros: {gap:.3f} um between {west.getName()} and {east.getName()}, "
              f"planned {plan:.1f}")
    channel_centre = (box(row[3])[2] + box(row[4])[0]) / 2
    check(abs(channel_centre - centre_x) <= CHANNEL_SLACK_UM,
          f"macros: centre channel at {channel_centre:.2f} um, die centre {centre_x:.2f}")

if len(edge_rams) == 1:
    edge_ram = edge_rams[0]
    lx, ly, ux, uy = box(edge_ram)
    check(edge_ram.getOrient() == "MY",
          f"macros: {edge_ram.getName()} is {edge_ram.getOrient()}, expected MY facing east")
    check(abs(lx - core_lx) < 1e-6, f"macros: {edge_ram.getName()} is not on the west core edge")
    if line_banks:
        check(abs(ly - box(line_banks[0])[3]) < 1e-6,
              f"macros: {edge_ram.getName()} does not sit on top of the macro row")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

halos = [(lx - MACRO_HALO_UM, ly - MACRO_HALO_UM, ux + MACRO_HALO_UM, uy + MACRO_HALO_UM)
         for lx, ly, ux, uy in map(box, macros)]


def in_halo(lx, ly, ux, uy):
    return any(lx < hx1 - 1e-6 and ux > hx0 + 1e-6 and ly < hy1 - 1e-6 and uy > hy0 + 1e-6
               for hx0, hy0, hx1, hy1 in halos)


# Rows are cut at the halos, so no cell can be legalized there
rows = [row.getBBox() for row in block.getRows()]
blocked = [row for row in rows
           if in_halo(microns(row.xMin()), microns(row.yMin()), microns(row.xMax()), microns(row.yMax()))]
check(not blocked, f"keep-outs: {len(blocked)} rows reach into a macro halo")

# Cells are held to the halos once they sit on rows
row_origins = {row.yMin() for row in rows}
legal = all(inst.getLocation()[1] in row_origins for inst in cells if inst.isPlaced())
if legal:
    intruders = sum(1 for inst in cells if inst.isPlaced() and in_halo(*box(inst)))
    check(intruders == 0, f"keep-outs: {intruders} cells inside a macro halo")
else:
    print("note: cells are not legalized yet, so only rows are held to the macro halos")

# Each macro's pin edge has a soft strip for hold buffers
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
for inst in macros:
    lx, ly, ux, uy = box(inst)
    pin_x = ux if inst.getOrient() == "MY" else lx
    beside = [b for b in soft
              if abs(microns(b.xMin()) - pin_x) < 1e-3 or abs(microns(b.xMax()) - pin_x) < 1e-3]
    check(len(beside) >= 1, f"keep-outs: {inst.getName()} has no soft strip at its pin edge")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------


def pin_order():
    order = {"north": [], "south": []}
    edge = None
    for line in (ROOT / "doc" / "pin_order.rst").read_text().splitlines():
        if "North edge" in line:
            edge = "north"
        if "South edge" in line:
            edge = "south"
        row = re.match(r"^\d+\s+``(\w+)``\s+(\d+)\s", line)
        if row and edge:
            port, bits = row.group(1), int(row.group(2))
            order[edge] += [port] if bits == 1 else [f"{port}[{bit}]" for bit in range(bits)]
    return order


placed = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                check(shape.getTechLayer().getName() == SUPPLY_PIN_LAYER,
                      f"pins: supply pin {bterm.getName()} on {shape.getTechLayer().getName()}")
        continue
    shapes = [shape for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    if not shapes:
        failures.append(f"pins: {bterm.getName()} is not placed")
        continue
    shape = shapes[0]
    check(shape.getTechLayer().getName() == PIN_LAYER,
          f"pins: {bterm.getName()} on {shape.getTechLayer().getName()}, not {PIN_LAYER}")
    x = microns((shape.xMin() + shape.xMax()) / 2)
    if shape.yMax() == die.yMax():
        side = "north"
    elif shape.yMin() == die.yMin():
        side = "south"
    else:
        side = "east or west"
    placed[bterm.getName()] = (side, x)

order = pin_order()
listed = order["north"] + order["south"]
check(sorted(listed) == sorted(placed),
      f"pins: the pin order lists {len(listed)} pins, the database has {len(placed)}")
for side in ("north", "south"):
    names = [name for name in order[side] if name in placed]
    wrong = [name for name in names if placed[name][0] != side]
    check(not wrong, f"pins: {len(wrong)} {side} pins elsewhere, first {wrong[:3]}")
    by_position = sorted(names, key=lambda name: placed[name][1])
    check(by_position == names, f"pins: the {side} edge is not in the listed order")

if len(row) == 8:
    channel = (box(row[3])[2], box(row[4])[0])
    outside = [name for name in order["south"]
               if name in placed and not channel[0] <= placed[name][1] <= channel[1]]
    check(not outside, f"pins: {len(outside)} south pins outside the centre channel")
for name in ("clk", "rst_n", "ring_clk", "ring_rst_n"):
    if name in placed:
        check(abs(placed[name][1] - centre_x) <= CENTRE_PINS_UM,
              f"pins: {name} is {placed[name][1] - centre_x:+.2f} um from the centre")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                check(layer != "M7", f"layers: {net.getName()} has a strap on M7, kept for signals")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer().getName()
            check(layer in SIGNAL_LAYERS, f"layers: {net.getName()} is routed on {layer}")
        operation = decoder.next()

settings = (ROOT / "flow" / "parasitics.tcl").read_text()
for kind, top in re.findall(r"set_routing_layers.*?-(signal|clock)\s+M\d+-M(\d+)", settings):
    check(int(top) <= 7, f"layers: the flow routes {kind} nets up to M{top}")
check("set_routing_layers" in settings, "layers: the flow sets no routing layers")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


clock_roots = {}


def clock_root(net):
    start = net.getName()
    if start not in clock_roots:
        root = ""
        for _ in range(64):
            if net is None:
                break
            bterms = list(net.getBTerms())
            if bterms:
                root = bterms[0].getName()
                break
            source = driver(net)
            if source is None or not re.match(r"(BUF|INV|HB|CKINV|ICG)", master_name(source)):
                break
            net = pin_net(source, "A") or pin_net(source, "CLK")
        clock_roots[start] = root
    return clock_roots[start]


def source_register(net):
    for _ in range(16):
        source = driver(net) if net else None
        if source is None:
            return None
        if re.match(r"(SDF|DFF)", master_name(source)):
            return source
        if not re.match(r"(BUF|INV|HB)", master_name(source)):
            return None
        net = pin_net(source, "A")
    return None


flops = [inst for inst in cells if master_name(inst).startswith("SDF")]
domain = {inst.getName(): clock_root(pin_net(inst, "CLK")) for inst in flops}
first_stages = set()
for inst in flops:
    source = source_register(pin_net(inst, "D"))
    if source is not None and clock_root(pin_net(source, "CLK")) != domain[inst.getName()]:
        first_stages.add(inst.getName())

scan_enable = block.findBTerm("scan_en").getNet()
unenabled = [inst.getName() for inst in flops if pin_net(inst, "SE") is None
             or pin_net(inst, "SE").getName() != scan_enable.getName()]
# Repair buffers the scan enable, so its tree counts as the enable
if unenabled:
    reachable = {scan_enable.getName()}
    frontier = [scan_enable]
    while frontier:
        net = frontier.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", master_name(inst)):
                out = pin_net(inst, "Y")
                if out is not None and out.getName() not in reachable:
                    reachable.add(out.getName())
                    frontier.append(out)
    unenabled = [name for name in unenabled
                 if pin_net(block.findInst(name), "SE") is None
                 or pin_net(block.findInst(name), "SE").getName() not in reachable]
check(not unenabled, f"chains: {len(unenabled)} scan flops without scan_en, first {unenabled[:3]}")


def follow(net):
    """The scan flops whose SI the net reaches through buffers."""
    found, frontier, seen = [], [net], set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif iterm.isInputSignal() and re.match(r"(BUF|HB)", master_name(inst)):
                frontier.append(pin_net(inst, "Y"))
    return found


def reaches_port(net, port):
    frontier, seen = [net], set()
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"(BUF|HB)", master_name(inst)):
                frontier.append(pin_net(inst, "Y"))
    return False


chained = set()
lengths = []
for index in range(CORE_CHAINS + 1):
    expected = "clk" if index < CORE_CHAINS else "ring_clk"
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    chain = []
    while True:
        nxt = follow(net)
        if len(nxt) != 1:
            break
        inst = nxt[0]
        if inst.getName() in chained:
            failures.append(f"chains: {inst.getName()} is stitched twice")
            break
        chained.add(inst.getName())
        chain.append(inst)
        net = pin_net(inst, "QN")
    lengths.append(len(chain))
    check(chain, f"chains: scan_in[{index}] reaches no scan flop")
    if not chain:
        continue
    check(reaches_port(pin_net(chain[-1], "QN"), f"scan_out[{index}]"),
          f"chains: chain {index} ends on {chain[-1].getName()}, not on scan_out[{index}]")
    mixed = {domain[inst.getName()] for inst in chain} - {expected}
    check(not mixed, f"chains: chain {index} mixes {expected} with {sorted(mixed)}")
    check(chain[-1].getName() not in first_stages,
          f"chains: chain {index} ends on synchronizer first stage {chain[-1].getName()}")

missing = [inst.getName() for inst in flops if inst.getName() not in chained]
check(not missing, f"chains: {len(missing)} scan flops on no chain, first {missing[:3]}")
core_lengths = lengths[:CORE_CHAINS]
if all(core_lengths):
    mean = sum(core_lengths) / len(core_lengths)
    check(max(core_lengths) - min(core_lengths) <= max(2, CHAIN_SPREAD * mean),
          f"chains: clk chain lengths {core_lengths} are not balanced")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

print(f"outline {die_width:.2f} x {die_height:.2f} um, utilization {utilization:.1f}%, "
      f"{len(macros)} macros, {len(placed)} pins, chains {lengths}")
for failure in failures:
    print(f"FAIL {failure}")
print("floorplan check " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
