# ============================================================================
# check_layout.py  Outline, pin, layer and Vt targets after the tree
# ============================================================================

# Run as: openroad -no_init -exit -python scripts/check_layout.py DB.odb [--plant FAULT]

import argparse
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

ASPECT_RATIO      = 1.6
ASPECT_TOLERANCE  = 0.01
FROZEN_DIE_UM     = (303.264, 189.540)   # outline fixed at RTL freeze
UTILIZATION_RANGE = (48.0, 58.0)   # percent, cells and macros over the core
TOP_SIGNAL_LEVEL  = 7              # M7
SUPPLY_LAYERS     = {"M8", "M9"}
SUPPLY_PIN_LAYER  = "M9"
SLVT_MAX          = 25.0           # percent of placed cells
RVT_MIN           = 35.0
VT_NAMES          = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT       = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("database", type=Path)
parser.add_argument("--plant", choices=["outline", "pins", "layers", "vt"],
                    help="plant one fault in a copy under build/checks, which must fail")
args = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


db = odb.dbDatabase.create()
if odb.read_db(db, str(args.database)) is None or db.getChip() is None:
    print(f"FAIL cannot read {args.database}")
    sys.exit(1)
block = db.getChip().getBlock()
tech  = db.getTech()


def microns(value):
    return value / block.getDbUnitsPerMicron()


def area(master):
    return microns(master.getWidth()) * microns(master.getHeight())

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

# Each fault goes into a copy of the database, since the pin check reads
# the file again
if args.plant:
    if args.plant == "outline":
        die = block.getDieArea()
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + 2 * die.dy()))
        core = block.getCoreArea()
        block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + 2 * core.dy()))
    elif args.plant == "pins":
        first, second = block.findBTerm("rec_valid"), block.findBTerm("pic_done")
        first_box  = first.getBPins()[0].getBBox()
        second_box = second.getBPins()[0].getBBox()
        for bterm, target in ((first, second_box), (second, first_box)):
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    layer = shape.getTechLayer()
                    odb.dbBox_destroy(shape)
                    odb.dbBox_create(bpin, layer, target.xMin(), target.yMin(), target.xMax(), target.yMax())
    elif args.plant == "layers":
        net = block.findBTerm("pic_done").getNet()
        wire = net.getWire() or odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.append(wire)
        die = block.getDieArea()
        encoder.newPath(tech.findLayer("M8"), "ROUTED")
        encoder.addPoint(die.xMin() + 2000, die.yMax() - 2000)
        encoder.addPoint(die.xMin() + 6000, die.yMax() - 2000)
        encoder.end()
    elif args.plant == "vt":
        for inst in block.getInsts():
            name = inst.getMaster().getName()
            if name.endswith("_ASAP7_75t_R") and not PHYSICAL.match(name):
                master = db.findMaster(VT.sub("_ASAP7_75t_SL", name))
                if master is not None:
                    inst.swapMaster(master)
    planted = ROOT / "build" / "checks" / f"layout_{args.plant}.odb"
    planted.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, str(planted))
    args.database = planted
    print(f"planted fault '{args.plant}' in {planted}")

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

die    = block.getDieArea()
width  = microns(die.dx())
height = microns(die.dy())
aspect = width / height

print(f"outline      {width:.3f} x {height:.3f} um, ratio {aspect:.3f}, {width * height:.1f} um2")
check(abs(width - FROZEN_DIE_UM[0]) < 0.001 and abs(height - FROZEN_DIE_UM[1]) < 0.001,
      f"outline: die {width:.3f} x {height:.3f} um, frozen at {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} um")
check(abs(aspect - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE,
      f"outline: ratio {aspect:.3f}, target {ASPECT_RATIO} within {100 * ASPECT_TOLERANCE:.0f}%")
check(width > height, "outline: the long edge is not north")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

core      = block.getCoreArea()
core_area = microns(core.dx()) * microns(core.dy())
insts     = list(block.getInsts())
macros    = [inst for inst in insts if inst.getMaster().isBlock()]
cells     = [inst for inst in insts
             if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]

cell_area   = sum(area(inst.getMaster()) for inst in cells)
macro_area  = sum(area(inst.getMaster()) for inst in macros)
utilization = 100 * (cell_area + macro_area) / core_area

print(f"utilization  {utilization:.1f}% ({cell_area:.0f} um2 of {len(cells)} cells and "
      f"{macro_area:.0f} um2 of {len(macros)} macros over {core_area:.0f} um2 of core)")
check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
      f"utilization: {utilization:.1f}%, target {UTILIZATION_RANGE[0]:.0f} to {UTILIZATION_RANGE[1]:.0f}%")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The floorplan check holds pin sides and order. Only its pin lines are
# taken, because its macro and keep-out rules belong to placement.
result = subprocess.run(["openroad", "-no_init", "-exit", "-python",
                         str(ROOT / "scripts" / "check_floorplan.py"), str(args.database)],
                        capture_output=True, text=True)
lines = result.stdout.splitlines()
if not any(line.startswith("floorplan check ") for line in lines):
    failures.append(f"pins: check_floorplan.py did not finish (exit {result.returncode})")
pin_failures = [line[len("FAIL "):] for line in lines if line.startswith("FAIL pins:")]
failures += pin_failures
placed_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
print(f"pins         {placed_pins} signal pins, {len(pin_failures)} pin failures from check_floorplan.py")

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------


# The decoder gives the layer that each path, junction and via leaves on
def wire_layers(wire):
    layers  = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
        elif operation == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers |= {via.getTopLayer().getName(), via.getBottomLayer().getName()}
        elif decoder.getLayer() is not None:
            layers.add(decoder.getLayer().getName())
        operation = decoder.next()
    return layers


def level(name):
    return tech.findLayer(name).getRoutingLevel()


nets_by_layer = {}
high_nets     = set()
routed_nets   = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    routed_nets += 1
    for name in wire_layers(net.getWire()):
        nets_by_layer[name] = nets_by_layer.get(name, 0) + 1
        if level(name) > TOP_SIGNAL_LEVEL:
            high_nets.add(net.getName())

supply_layers = {}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                supply_layers.setdefault(net.getName(), set()).add(shape.getTechLayer().getName())

supply_pin_layers = set()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            supply_pin_layers |= {shape.getTechLayer().getName() for shape in bpin.getBoxes()}

used = ", ".join(f"{name} {count}" for name, count in sorted(nets_by_layer.items(), key=lambda item: level(item[0])))
print(f"layers       {routed_nets} routed signal nets, nets by layer: {used or 'none'}")
for net, layers in sorted(supply_layers.items()):
    print(f"layers       {net} on {', '.join(sorted(layers, key=level))}")
print(f"layers       supply pins on {', '.join(sorted(supply_pin_layers)) or 'none'}")

check(not high_nets, f"layers: {len(high_nets)} signal nets above M{TOP_SIGNAL_LEVEL}, "
                     f"first {sorted(high_nets)[:3]}")
check(len(supply_layers) == 2, f"layers: supply wires on {len(supply_layers)} nets, expected VDD and VSS")
for net, layers in supply_layers.items():
    check(SUPPLY_LAYERS <= layers, f"layers: {net} has no straps on {sorted(SUPPLY_LAYERS - layers)}")
check(supply_pin_layers == {SUPPLY_PIN_LAYER},
      f"layers: supply pins on {sorted(supply_pin_layers)}, expected {SUPPLY_PIN_LAYER} only")

# Before routing the nets have no wires, so the router's settings stand in
if routed_nets == 0:
    settings = (ROOT / "flow" / "parasitics.tcl").read_text()
    tops = re.findall(r"set_routing_layers.*?-(?:signal|clock)\s+M\d+-M(\d+)", settings)
    check(tops, "layers: the database is not routed and the flow sets no routing layers")
    check(all(int(top) <= TOP_SIGNAL_LEVEL for top in tops),
          f"layers: the flow routes up to M{max(map(int, tops or [0]))}")
    print(f"layers       not routed, the flow's routing layers end at M{max(map(int, tops or [0]))}")

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

counts   = {"R": 0, "L": 0, "SL": 0}
unknown  = set()
unplaced = 0
for inst in cells:
    found = VT.search(inst.getMaster().getName())
    if found is None:
        unknown.add(inst.getMaster().getName())
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    counts[found.group(1)] += 1

total = sum(counts.values())
share = {vt: 100 * count / total if total else 0.0 for vt, count in counts.items()}
print("vt           " + ", ".join(f"{VT_NAMES[vt]} {counts[vt]} ({share[vt]:.1f}%)" for vt in counts)
      + f" of {total} placed cells")
check(not unknown, f"vt: {len(unknown)} masters without a Vt suffix, first {sorted(unknown)[:3]}")
check(total > 0, "vt: no placed standard cells")
check(unplaced == 0, f"vt: {unplaced} cells are not placed")
check(share["SL"] <= SLVT_MAX, f"vt: SLVT {share['SL']:.1f}% of cells, at most {SLVT_MAX:.0f}%")
check(share["R"] >= RVT_MIN, f"vt: RVT {share['R']:.1f}% of cells, at least {RVT_MIN:.0f}%")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

for failure in failures:
    print(f"FAIL {failure}")
print("layout check " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
