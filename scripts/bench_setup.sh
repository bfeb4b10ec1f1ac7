# ============================================================================
# bench_setup.sh  Tools, work folder and bench files for bench scripts
# ============================================================================

# Sourced by scripts that build the bench outside the sign-off command. The
# caller sets root, work and a fail function first.

json() {
  python3 -c "import json, sys; data = json.load(open(sys.argv[1])); $2" "$1"
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

command -v verilator > /dev/null || fail "verilator is not on PATH"
command -v python3 > /dev/null   || fail "python3 is not on PATH"

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

# build/ may be a link out of the repository, so the path is checked as given
case "$(realpath -m -s "$work")/" in
  "$root"/*) fail "the work folder $work is inside the repository" ;;
esac
case "$(realpath -m "$work")/" in
  "$(pwd -P)"/*) fail "the work folder $work is inside the repository" ;;
esac
mkdir -p "$work"
work=$(realpath "$work")

# ----------------------------------------------------------------------------
# Bench files
# ----------------------------------------------------------------------------

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || fail "$cells does not exist (clock gate cell model)"

mapfile -t bench < <(json design.json 'print("\n".join(data["bench"]["files"]))')
mapfile -t bench_inc < <(json design.json 'print("\n".join("-I" + d for d in data["bench"]["inc"]))')
timescale=$(json design.json 'print(data["bench"].get("timescale") or "1ns/1ps")')
period=$(json design.json 'print(data["clocks"][0]["period_ns"])')
models=(tb/models/*.v)
reset_cell=tb/checks/rcw_reset_cell.sv
for file in "${bench[@]}" "${models[@]}" "$reset_cell"; do
  [ -f "$file" ] || fail "$file does not exist"
done
