#!/usr/bin/env bash
# ============================================================================
# four_state.sh  Unknown control outputs after reset, in Icarus
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/four_state.sh [--drop-reset] [DB.odb | NETLIST.v]"
drop_reset=0
design=""
for argument in "$@"; do
  case "$argument" in
    --drop-reset) drop_reset=1 ;;
    -h|--help)    echo "$usage"; exit 0 ;;
    -*)           echo "$usage" >&2; exit 2 ;;
    *)            design=$argument ;;
  esac
done

if [ -z "$design" ]; then
  design=build/flow/6_final.odb
  [ -f "$design" ] || design=build/flow/3_place.odb
fi
if [ ! -f "$design" ]; then
  echo "four-state: FAIL $design does not exist"
  exit 1
fi
if [ "$drop_reset" -eq 1 ] && [[ "$design" != *.odb ]]; then
  echo "four-state: --drop-reset needs a database" >&2
  exit 2
fi

out=build/checks/four_state/$([ "$drop_reset" -eq 1 ] && echo drop_reset || echo netlist)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The planted fault feeds the register behind pic_done its own value through
# a new inverter, so that it keeps its unknown start value through reset
if [[ "$design" == *.odb ]]; then
  cat > "$out/write_netlist.tcl" <<EOF
read_db $design
set block [ord::get_db_block]

if {$drop_reset} {
  set net [[\$block findBTerm pic_done] getNet]
  while 1 {
    set driver NULL
    foreach iterm [\$net getITerms] {
      if {[\$iterm isOutputSignal]} { set driver [\$iterm getInst] }
    }
    if {\$driver eq "NULL"} { error "pic_done has no register behind it" }
    set master [[\$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} \$master]} break
    if {![regexp {^(BUF|INV|HB)} \$master]} { error "pic_done is driven by \$master" }
    set net [[\$driver findITerm A] getNet]
  }

  set hold     [odb::dbNet_create \$block drop_reset_hold]
  set inverter [odb::dbInst_create \$block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] drop_reset_inverter]
  [\$inverter findITerm A] connect [[\$driver findITerm QN] getNet]
  [\$inverter findITerm Y] connect \$hold
  [\$driver findITerm D] disconnect
  [\$driver findITerm D] connect \$hold
  puts "four-state: [\$driver getName] holds its value instead of taking the reset"
}

write_verilog $out/netlist_written.v
EOF
  openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
    tail -5 "$out/write_netlist.log"
    echo "four-state: FAIL openroad cannot write the netlist of $design"
    exit 1
  }
  grep '^four-state:' "$out/write_netlist.log" || true
  netlist=$out/netlist_written.v
else
  netlist=$design
fi

# Every Vt variant maps to the kit's RVT model
sed -E 's/\b(\w+_ASAP7_75t_)(L|SL)\b/\1R/g' "$netlist" > "$out/netlist.v"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit's sequential models draw warnings on their timing checks and
# specify paths, which Icarus ignores without -gspecify
echo "four-state: $design"
if ! iverilog -g2012 -I tb/checks -s rcw_reset_tb -o "$out/reset.vvp" \
       tb/checks/rcw_reset_tb.sv "$out/netlist.v" \
       "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
       "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v" \
       tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v \
       > "$out/compile.log" 2>&1; then
  grep -v -e 'Timing checks are not supported' -e 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20
  echo "four-state: FAIL iverilog cannot compile the netlist (log in $out/compile.log)"
  exit 1
fi

vvp -n "$out/reset.vvp" > "$out/simulation.log" 2>&1 || true
grep '^four-state:' "$out/simulation.log" || echo "four-state: FAIL the simulation stopped early (log in $out/simulation.log)"
grep -q '^four-state: PASS' "$out/simulation.log"
