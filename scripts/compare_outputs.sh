#!/usr/bin/env bash
# ============================================================================
# compare_outputs.sh  Output timing of two RTL versions on the bench
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

usage="usage: scripts/compare_outputs.sh [--work DIR] [--seed N] [OLD [NEW]]
OLD and NEW are commits or folders holding rtl/ and design.json
(default b970b03 and the working tree)"
work=${TMPDIR:-/tmp}/rcw-compare
seed=1
sources=()
while [ $# -gt 0 ]; do
  case "$1" in
    --work)    work=${2:?$usage}; shift 2 ;;
    --seed)    seed=${2:?$usage}; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*)        echo "$usage" >&2; exit 2 ;;
    *)         sources+=("$1"); shift ;;
  esac
done
[ ${#sources[@]} -le 2 ] || { echo "$usage" >&2; exit 2; }
old_source=${sources[0]:-b970b03}
new_source=${sources[1]:-.}
tests=(workload backpressure)

fail() {
  echo "compare: FAIL $*"
  exit 1
}

source scripts/bench_setup.sh

monitor=(tb/checks/rcw_trace_axi.sv tb/checks/rcw_trace.sv)
for file in "${monitor[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done

declare -A plusargs
for test in "${tests[@]}"; do
  plusargs[$test]=$(json design.json "print(next((p for p in data['bench']['plusargs'] if p.split()[0] == '+test=$test'), ''))")
  [ -n "${plusargs[$test]}" ] || fail "design.json has no bench run +test=$test"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# A folder is copied, so that edits made during the run do not reach it
prepare() {
  local side=$1
  local source=$2
  local folder=$work/$side
  local commit
  rm -rf "$folder"
  mkdir -p "$folder/source"
  if [ -d "$source" ]; then
    [ -d "$source/rtl" ] && [ -f "$source/design.json" ] || fail "$source holds no rtl/ and design.json"
    cp -r "$source/rtl" "$source/design.json" "$folder/source/"
    if [ "$(realpath "$source")" = "$root" ]; then
      echo "compare: $side is the working tree (HEAD $(git rev-parse --short HEAD), $(git status --short -- rtl design.json | wc -l) files changed)"
    else
      echo "compare: $side is the folder $(realpath "$source")"
    fi
  elif commit=$(git rev-parse --verify --quiet "$source^{commit}"); then
    git archive "$commit" rtl design.json | tar -x -C "$folder/source"
    echo "compare: $side is commit $(git rev-parse --short "$commit") ($source)"
  else
    fail "$source is neither a folder nor a commit"
  fi
}

prepare old "$old_source"
prepare new "$new_source"
echo "compare: seed $seed (+verilator+seed+$seed) on both sides"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Both sides get the same bench, models and monitor, and each its own RTL
# list. Verilator's default C++ optimisation is kept, because a build of the
# same sources at -O0 wrote a wrong display address in the workload run.
# The reset cell model is read ahead of the kit's library, so Verilator
# drops the kit's model of that cell as a duplicate.
build() {
  local folder=$work/$1
  local rtl=()
  local inc=()
  local file
  mapfile -t rtl < <(json "$folder/source/design.json" 'print("\n".join(data["files"]))')
  mapfile -t inc < <(json "$folder/source/design.json" 'print("\n".join("-I" + d for d in data["inc"]))')
  for file in "${rtl[@]}"; do
    [ -f "$folder/source/$file" ] || { echo "$file does not exist" > "$folder/build.log"; return 1; }
  done
  (
    cd "$folder/source"
    verilator --binary --timing --timescale "$timescale" -Wno-fatal \
      --build-jobs 2 --prefix Vrcw_tb --Mdir "$folder/obj" -o rcw_tb \
      "${inc[@]}" "${bench_inc[@]/#-I/-I$root/}" \
      "$root/$reset_cell" -v "$cells" "${models[@]/#/$root/}" "${rtl[@]}" \
      "${bench[@]/#/$root/}" "${monitor[@]/#/$root/}"
  ) > "$folder/build.log" 2>&1
}

start=$SECONDS
declare -A builds
for side in old new; do
  build "$side" &
  builds[$side]=$!
done

status=0
for side in old new; do
  log=$work/$side/build.log
  if ! wait "${builds[$side]}"; then
    grep -m 5 -e '%Error' -e 'does not exist' "$log" || tail -5 "$log"
    echo "compare: the $side RTL does not build (log in $log)"
    status=1
  elif [ ! -x "$work/$side/obj/rcw_tb" ]; then
    echo "compare: the $side build left no executable"
    status=1
  elif ! grep -q "MODDUP: $cells:.*'DFFASRHQNx1_ASAP7_75t_R'" "$log" \
      || ! grep -q "$root/$reset_cell:[0-9:]* \.\.\. Location of original declaration" "$log"; then
    echo "compare: the kit's DFFASRHQNx1_ASAP7_75t_R model was not displaced in the $side build (log in $log)"
    status=1
  fi
done
[ "$status" -eq 0 ] || fail "a build failed"
echo "compare: built both sides in $((SECONDS - start)) s, with $reset_cell for the kit's DFFASRHQNx1_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# The bench reads its cases from the project's root. +period_ns goes last,
# as in the sign-off runs.
simulate() {
  local folder=$work/$1
  local test=$2
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/rcw_tb" ${plusargs[$test]} +verilator+seed+"$seed" \
    +trace="$folder/$test.trace" +period_ns="$period" > "$folder/$test.log" 2>&1
}

start=$SECONDS
declare -A runs
status=0
for side in old new; do
  for test in "${tests[@]}"; do
    rm -f "$work/$side/$test.trace"
    simulate "$side" "$test" &
    runs[$side.$test]=$!
  done
done

for side in old new; do
  for test in "${tests[@]}"; do
    log=$work/$side/$test.log
    trace=$work/$side/$test.trace
    if ! wait "${runs[$side.$test]}"; then
      echo "compare: $side $test stopped with an error (log in $log)"
      status=1
    elif ! grep -qx 'BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
      echo "compare: $side $test did not pass the bench (log in $log)"
      status=1
    elif [ ! -s "$trace" ]; then
      echo "compare: $side $test wrote no trace"
      status=1
    fi
  done
done
[ "$status" -eq 0 ] || fail "a bench run failed"
echo "compare: ran ${#tests[@]} tests on both sides in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Lines are sorted by cycle, then by text. Each line carries its cycle, and
# the order of lines written in the same cycle is the simulator's choice.
for test in "${tests[@]}"; do
  for side in old new; do
    LC_ALL=C sort -k1,1n -k2 "$work/$side/$test.trace" > "$work/$side/$test.sorted"
  done
  old_events=$(wc -l < "$work/old/$test.sorted")
  new_events=$(wc -l < "$work/new/$test.sorted")
  if cmp -s "$work/old/$test.sorted" "$work/new/$test.sorted"; then
    printf '%-14s %8d events  identical\n' "$test" "$old_events"
  else
    printf '%-14s %8d events old, %d new  different, first differences:\n' "$test" "$old_events" "$new_events"
    diff --unchanged-line-format='' --old-line-format='  old %L' --new-line-format='  new %L' \
      "$work/old/$test.sorted" "$work/new/$test.sorted" | head -n 12 || true
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  fail "the output traces differ (traces in $work/old and $work/new)"
fi
echo "compare: PASS"
