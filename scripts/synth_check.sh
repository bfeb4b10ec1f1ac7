#!/usr/bin/env bash
# ============================================================================
# synth_check.sh  Quick Yosys synthesis with cell count and checks
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/integ/synth
mkdir -p "$out/lib"

# ----------------------------------------------------------------------------
# Sources and libraries
# ----------------------------------------------------------------------------

design=${DESIGN:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
includes=$(python3 -c 'import json, sys; print(" ".join("-I " + d for d in json.load(open(sys.argv[1])).get("inc", [])))' "$design")

# RVT at TT only, since the count is an estimate. ABC cannot read the
# compressed Liberty files, so they are unpacked into the build folder.
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
libs=""
for group in AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 SIMPLE_RVT_TT_nldm_211120; do
  zcat "$kit/asap7sc7p5t_$group.lib.gz" > "$out/lib/$group.lib"
  libs="$libs -liberty $out/lib/$group.lib"
done
seq=$kit/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
macros="$kit/fakeram_256x128.lib $kit/fakeram7_256x34.lib"

# The cells that the flow's synthesis leaves out, DFFHQx4 because it has no
# scan equivalent
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*"

# ----------------------------------------------------------------------------
# Yosys script
# ----------------------------------------------------------------------------

cat > "$out/synth.ys" <<EOF
read_liberty -lib $seq $macros
read_slang $includes $files --top $top --keep-hierarchy
hierarchy -check -top $top
chformal -remove
synth -top $top
tee -o $out/generic.txt stat

# Asynchronous set or reset is allowed only in the reset synchronizer
select -assert-none t:\$_DFF_???_ t:\$_DFFE_????_ t:\$_DFFSR* t:\$_DFFSRE* t:\$_ALDFF* t:\$_ALDFFE*
select -assert-none t:DFFASR* */* rcw_reset_sync*/* %d %i

# No latch, and integrated clock gates only in the wrapper
select -assert-none t:\$_DLATCH* t:\$_SR_* t:DHL* t:DLL*
select -assert-none t:ICG* */* rcw_clock_gate*/* %d %i

design -save generic
flatten
opt_clean -purge
write_json $out/flat.json

design -load generic
dfflibmap -liberty $seq $dont_use
abc $libs $dont_use
opt_clean

# Anything left unmapped would be missing from the count
select -assert-none t:\$*
tee -o $out/mapped.txt stat $libs -liberty $seq -liberty $kit/fakeram_256x128.lib -liberty $kit/fakeram7_256x34.lib
EOF

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

if ! yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null 2>&1; then
  grep -A8 'ERROR' "$out/synth.log" | head -20 || true
  echo "synth_check: FAIL (log in $out/synth.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Top-level outputs
# ----------------------------------------------------------------------------

# Every output bit must come straight from a flip-flop. Two kinds are listed
# but accepted: a flip-flop gated by the port reset of a reset synchronizer,
# and a constant.
outputs=0
python3 - "$out/flat.json" "$top" <<'EOF' || outputs=$?
import json
import re
import sys

design = json.load(open(sys.argv[1]))
module = design["modules"][sys.argv[2]]
cells = module["cells"]

driver = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                driver[bit] = name

def is_register(name):
    return re.search(r"DFF", cells[name]["type"]) is not None

def in_reset_sync(name):
    return re.search(r"u_(core|ring)_reset\.", name) is not None

def source(bit):
    if isinstance(bit, str):
        return "constant"
    if bit not in driver:
        return "input"
    name = driver[bit]
    if is_register(name):
        return "register"
    inputs = [b for port, direction in cells[name]["port_directions"].items()
              if direction == "input" for b in cells[name]["connections"][port]]
    kinds = sorted("register" if b in driver and is_register(driver[b])
                   else "reset" if b in driver and in_reset_sync(driver[b])
                   else "other" for b in inputs)
    if kinds == ["register", "reset"]:
        return "reset-gated"
    return "logic"

# Bits are listed as runs of one kind, port by port
found = {}
for port, info in module["ports"].items():
    if info["direction"] != "output":
        continue
    bits = info["bits"]
    kinds = [source(bit) for bit in bits]
    start = 0
    for index in range(1, len(bits) + 1):
        if index == len(bits) or kinds[index] != kinds[start]:
            name = port if len(bits) == 1 else f"{port}[{index - 1}:{start}]" if index - 1 > start else f"{port}[{start}]"
            found.setdefault(kinds[start], []).append((name, index - start))
            start = index

for kind in ("register", "reset-gated", "constant", "input", "logic"):
    runs = found.get(kind, [])
    count = sum(width for name, width in runs)
    shown = "" if kind == "register" else " ".join(name for name, width in runs)
    print(f"outputs {kind:12s} {count:5d}  {shown}")

sys.exit(1 if found.get("logic") or found.get("input") else 0)
EOF

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

python3 - "$out/mapped.txt" "$top" <<'EOF'
import re
import sys

cells = {}
area = {}
path = None
for line in open(sys.argv[1]):
    title = re.match(r"=== (.+) ===", line)
    if title:
        name = title.group(1)
        path = None if name == "design hierarchy" else name.split(".", 1)[1] if "." in name else ""
        continue
    count = re.match(r"\s+(\d+)\s+([\d.E+-]+)\s+cells$", line)
    if path is not None and count:
        cells[path] = int(count.group(1))
    used = re.match(r"\s+Chip area for module '\\?(\S+)': ([\d.]+)", line)
    if path is not None and used:
        area[path] = float(used.group(2))

def total(table, unit):
    return sum(value for name, value in table.items()
               if name == unit or name.startswith(unit + "."))

print(f"{'unit':24s} {'cells':>8s} {'area um2':>10s}")
for unit in sorted(name for name in cells if name and "." not in name):
    print(f"{unit:24s} {total(cells, unit):8d} {total(area, unit):10.1f}")
print(f"{sys.argv[2] + ' top level':24s} {cells.get('', 0):8d} {area.get('', 0.0):10.1f}")
print(f"{'total':24s} {sum(cells.values()):8d} {sum(area.values()):10.1f}")
EOF

if [ "$outputs" -ne 0 ]; then
  echo "synth_check: FAIL, outputs driven by logic (netlist in $out/flat.json)"
  exit 1
fi
echo "synth_check: PASS (reports in $out)"
