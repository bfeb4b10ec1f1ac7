#!/usr/bin/env bash
# ============================================================================
# lint.sh  Verilator lint of the whole design
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=build/integ/lint
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
mapfile -t files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t includes < <(python3 -c 'import json; [print("-I" + d) for d in json.load(open("design.json"))["inc"]]')

# Kit cells and SRAM macros come from their simulation models, read as
# libraries so that only the instantiated modules are elaborated
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
libraries=(
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  -v tb/models/fakeram_256x128.v
  -v tb/models/fakeram7_256x34.v
)

# Warnings inside the kit's own models are not ours to fix
cat > "$out/kit.vlt" <<EOF
\`verilator_config
lint_off -file "$cells/*"
EOF

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Warnings are printed and counted, and only errors fail the run. The kit's
# specify blocks are ignored by Verilator and would otherwise warn on each.
status=0
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module "$top" "$out/kit.vlt" ${includes[@]+"${includes[@]}"} "${files[@]}" "${libraries[@]}" \
  > "$out/lint.log" 2>&1 || status=$?

grep -E '^%(Warning|Error)' "$out/lint.log" || true

warnings=$(grep -c '^%Warning' "$out/lint.log" || true)
errors=$(grep '^%Error' "$out/lint.log" | grep -vc 'Exiting due to' || true)
echo "lint: $top, ${#files[@]} files, $warnings warnings, $errors errors (log in $out/lint.log)"

if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ]; then
  echo "lint: FAIL"
  exit 1
fi
echo "lint: PASS"
