#!/usr/bin/env bash
# ============================================================================
# latency_limits.sh  Write response latency limits and pic_done latency
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

usage="usage: scripts/latency_limits.sh [--work DIR] [--seed N] [--jobs N]"
work=${TMPDIR:-/tmp}/rcw-latency
seed=1
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --work)    work=${2:?$usage}; shift 2 ;;
    --seed)    seed=${2:?$usage}; shift 2 ;;
    --jobs)    jobs=${2:?$usage}; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *)         echo "$usage" >&2; exit 2 ;;
  esac
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || { echo "$usage" >&2; exit 2; }

fail() {
  echo "latency: FAIL $*"
  exit 1
}

source scripts/bench_setup.sh

mapfile -t tests < <(json design.json 'print("\n".join(p.split()[0].removeprefix("+test=") for p in data["bench"]["plusargs"]))')
monitor=(tb/checks/rcw_latency_port.sv tb/checks/rcw_latency.sv)
for file in "${monitor[@]}"; do
  [ -f "$file" ] || fail "$file does not exist"
done
[ ${#tests[@]} -gt 0 ] || fail "design.json lists no bench runs"

# The RTL is copied, so that edits made during the run do not reach it
rm -rf "$work/source" "$work/cases" "$work/runs" "$work/searches" "$work/obj"
mkdir -p "$work/source" "$work/cases" "$work/runs"
cp -r rtl design.json "$work/source/"
echo "latency: working tree at HEAD $(git rev-parse --short HEAD)," \
  "$(git status --short -- rtl design.json tb | wc -l) files changed or new in rtl/, tb/ and design.json," \
  "$(git status --short | wc -l) in the whole tree"
echo "latency: seed $seed (+verilator+seed+$seed), clk period $period ns"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The bench reads tests/cases/TEST below its working folder, so each case
# sits in a folder of its own as ratio1 and runs as the bench's ratio1 run.
# The cases of the response latency search are two pictures of one size in
# one tile column, with the output grid centred on the input. Uniform noise
# codes every block raw, so that each reference CTU takes its full 32
# bursts. The least favourable sizes found so far are among them.
pairs=(r1_128x128 r1_192x128 r1_256x256 r1_1024x128 r1_1856x128 r1_1920x64 r1_1920x128 r1_1920x192
       r4_256x256 r4_1024x64 r4_1024x128 r4_2048x128 r4_3072x64 r4_6144x64)
python3 - "$root" "$work/cases" "${pairs[@]}" <<'EOF' || fail "the cases could not be generated"
import dataclasses
import re
import sys
from pathlib import Path

root = Path(sys.argv[1])
out = Path(sys.argv[2])
sys.path.insert(0, str(root / "model"))
import gen_cases as cases

model = cases.model


def pair(width, height, ratio):
    def build(rng):
        columns = -(-width // 64)
        pictures = [cases.natural_picture(rng, picture, width, height, columns, ratio, ratio,
                                          cases.centred(ratio), cases.centred(ratio),
                                          cases.MITCHELL, cases.MITCHELL,
                                          samples=cases.random_samples)
                    for picture in range(2)]
        return pictures, {}
    return build


# One CTU column at ratio 4.0, with an output height that the top CTU row
# alone produces. The lowest taps of the output lines are input lines 31 of
# luma and 15 of chroma at most, so every lower CTU writes no display data.
# Every burst and marker of the picture fits in the display queue at once,
# so a long display latency holds no beat back.
outstanding = int(re.search(r"OUTSTANDING\s*=\s*(\d+)",
                            (root / "rtl" / "rcw_pkg.sv").read_text()).group(1))


def empty_end(rows):
    def build(rng):
        ratio = 4 * cases.ONE
        offset = cases.centred(ratio)
        ref_base, plane_base = cases.bases(0)
        config = cases.make_config(64, 64 * (rows + 1), 1, ratio, ratio, offset, offset,
                                   ref_base, plane_base, cases.padded_stride(48),
                                   cases.CATMULL_ROM, cases.MITCHELL)
        config = dataclasses.replace(config, out_height=(8, 4))
        cases.check_rules(config)
        picture = model.Picture(config, cases.natural_samples(rng, config),
                                cases.raster_order(config))
        bursts = [len(ctu) for ctu in model.display_bursts(picture)]
        if bursts[0] == 0 or any(bursts[1:]) or bursts[0] + len(bursts) > outstanding:
            sys.exit(f"empty_end_{rows} has display bursts {bursts} per CTU")
        return [picture], {}
    return build


# Output sizes set directly, since a class with no output columns is legal
# but make_config always gives the largest sizes
def sized_config(width, height, ratio, out_width, out_height):
    ref_base, plane_base = cases.bases(0)
    config = cases.make_config(width, height, -(-width // 64), ratio, ratio, cases.centred(ratio),
                               cases.centred(ratio), ref_base, plane_base, cases.padded_stride(48),
                               cases.MITCHELL, cases.MITCHELL)
    stride = tuple(cases.padded_stride(48)(out_width[model.class_of(plane)]) for plane in range(3))
    return dataclasses.replace(config, out_width=out_width, out_height=out_height,
                               plane_stride=stride)


# One CTU at ratio 1.0 with no chroma output columns. The chroma blocks
# still take their vertical work, so the end of the CTU passes the scalers
# well after its last luma segment, and with both slaves answering at once
# it comes after the reference header's response. That response waits
# behind the beats of the last data bursts, which leave only once their
# burst has closed. Flat samples code every block at width 0 in 42 words,
# so the last burst has 10 beats. Width codes of 1 and 2 give 97 words and
# a last burst of one beat, and they fill the last word almost whole, so
# that the 16-beat burst before it closes early enough to leave ahead of
# the header.
def fast_reference(last_burst):
    def build(rng):
        config = sized_config(64, 64, cases.ONE, (64, 0), (32, 32))
        if last_burst == 10:
            samples = [cases.np.full((size, size), 512, dtype=cases.np.int64)
                       for size in (64, 32, 32)]
        else:
            wider = (128 * (16 * 6 + last_burst) - 384 * (14 + 15)) // 15
            samples = cases.crafted_samples(rng, [2] * wider + [1] * (384 - wider))
        picture = model.Picture(config, samples, cases.raster_order(config))
        words = len(model.reference_writes(picture)) - 1
        if words % 16 != last_burst:
            sys.exit(f"fast_reference_{last_burst} has {words} data words")
        return [picture], {}
    return build


# One CTU row at ratio 4.0 with one luma output line and no chroma output,
# so that each CTU writes one display burst followed by its end-of-CTU
# marker, and all 32 fit in the display queue
def queued_ends(rng):
    config = sized_config(1024, 64, 4 * cases.ONE, (256, 0), (1, 0))
    picture = model.Picture(config, cases.random_samples(rng, config), cases.raster_order(config))
    bursts = [len(ctu) for ctu in model.display_bursts(picture)]
    if any(count != 1 for count in bursts) or 2 * len(bursts) != outstanding:
        sys.exit(f"queued_ends has display bursts {bursts} per CTU")
    return [picture], {}


names = sys.argv[3:]
for index, name in enumerate(names):
    size = name.split("_")[1]
    width, height = (int(value) for value in size.split("x"))
    ratio = int(name[1]) * cases.ONE
    cases.CASES[name] = (pair(width, height, ratio), 221 + index)
for rows, seed in ((1, 211), (2, 212), (4, 214)):
    cases.CASES[f"empty_end_{rows}"] = (empty_end(rows), seed)
for last_burst, seed in ((1, 231), (10, 232)):
    cases.CASES[f"fast_reference_{last_burst}"] = (fast_reference(last_burst), seed)
cases.CASES["queued_ends"] = (queued_ends, 233)

for name in names:
    beats, ctus, cycles = cases.write_case(name, out / name / "tests" / "cases" / "ratio1")
    print(f"latency: case {name}, two pictures, {ctus} CTUs, {beats} beats, ctu_cycles {cycles}")
for rows in (1, 2, 4):
    name = f"empty_end_{rows}"
    beats, ctus, cycles = cases.write_case(name, out / name / "tests" / "cases" / "ratio1")
    print(f"latency: case {name}, one picture 64 by {64 * (rows + 1)} with output height 8 and 4,"
          f" {ctus} CTUs, {beats} beats, ctu_cycles {cycles}")
for name in ("fast_reference_1", "fast_reference_10", "queued_ends"):
    beats, ctus, cycles = cases.write_case(name, out / name / "tests" / "cases" / "ratio1")
    print(f"latency: case {name}, one picture, {ctus} CTUs, {beats} beats, ctu_cycles {cycles}")
EOF

ctu_cases=(empty_end_1 empty_end_2 empty_end_4 fast_reference_10 fast_reference_1 queued_ends)

# Trailing CTUs without display data, per picture of every case that runs.
# The sets come from the case's ring writes and the CTU order from the
# first beat of each CTU, and the model gives each CTU's line segments.
empty_cases=()
for test in "${tests[@]}"; do
  empty_cases+=("$test=$root/tests/cases/$test")
done
for name in "${ctu_cases[@]}"; do
  empty_cases+=("$name=$work/cases/$name/tests/cases/ratio1")
done
python3 - "$root" "${empty_cases[@]}" > "$work/cases/empty.txt" <<'EOF' \
  || fail "the trailing CTUs without display data could not be counted"
import sys
from pathlib import Path

sys.path.insert(0, str(Path(sys.argv[1]) / "model"))
import rcw_model as model

CTU_BEATS = 1536


def read_sets(path):
    sets = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        index, address, data = line.split()
        sets.setdefault(int(index), {})[int(address, 16)] = int(data, 16)
    return sets


def config_of(value):
    def wide(address):
        return value[address] | value[address + 1] << 32
    return model.Config(
        width=value[0x010] & 0xFFFF, height=value[0x010] >> 16, tile_split=value[0x011],
        ref_base=wide(0x012), h_ratio=value[0x014], v_ratio=value[0x015],
        out_width=tuple(value[0x016 + cls] & 0xFFFF for cls in range(2)),
        out_height=tuple(value[0x016 + cls] >> 16 for cls in range(2)),
        v_offset=tuple(value[0x018 + cls] for cls in range(2)),
        h_pos=tuple(tuple(value[0x01A + 2 * tile + cls] for cls in range(2)) for tile in range(2)),
        h_col=tuple(value[0x01E + cls] for cls in range(2)),
        plane_base=tuple(wide(0x020 + 2 * plane) for plane in range(3)),
        plane_stride=tuple(value[0x026 + plane] for plane in range(3)),
        h_coef=(), v_coef=())


for argument in sys.argv[2:]:
    name, folder = argument.split("=", 1)
    folder = Path(folder)
    sets = read_sets(folder / "ring.txt")
    beats = [line for line in (folder / "beats.hex").read_text().splitlines()
             if not line.startswith("//")]
    if len(beats) % CTU_BEATS:
        sys.exit(f"{name}: {len(beats)} beats are not whole CTUs")
    pictures = []
    for first in range(0, len(beats), CTU_BEATS):
        word = int(beats[first], 16)
        if word >> 67 & 1:
            pictures.append([])
        if not pictures:
            sys.exit(f"{name}: the first CTU has no picture start")
        pictures[-1].append((word >> 59 & 0x7F, word >> 52 & 0x7F))
    if len(pictures) != len(sets):
        sys.exit(f"{name}: {len(pictures)} pictures in the beats, {len(sets)} in the ring writes")
    for picture, order in enumerate(pictures):
        config = config_of(sets[picture])
        empty = 0
        for ctu_x, ctu_y in reversed(order):
            if any(model.line_segments(config, component, ctu_x, ctu_y)
                   for component in range(model.COMPONENTS)):
                break
            empty += 1
        print(name, picture, len(order), empty)
EOF
declare -A trailing
while read -r name picture ctus empty; do
  trailing[$name.$picture]="$ctus $empty"
done < "$work/cases/empty.txt"
for name in empty_end_1 empty_end_2 empty_end_4; do
  [ "${trailing[$name.0]:-}" = "$((${name##*_} + 1)) ${name##*_}" ] \
    || fail "$name has ${trailing[$name.0]:-no count of} CTUs and trailing CTUs without display data"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The reset cell model is read ahead of the kit's library, so Verilator
# drops the kit's model of that cell as a duplicate
start=$SECONDS
mapfile -t rtl < <(json "$work/source/design.json" 'print("\n".join(data["files"]))')
mapfile -t inc < <(json "$work/source/design.json" 'print("\n".join("-I" + d for d in data["inc"]))')
(
  cd "$work/source"
  verilator --binary --timing --timescale "$timescale" -Wno-fatal -j "$jobs" \
    --prefix Vrcw_tb --Mdir "$work/obj" -o rcw_tb \
    "${inc[@]}" "${bench_inc[@]/#-I/-I$root/}" \
    "$root/$reset_cell" -v "$cells" "${models[@]/#/$root/}" "${rtl[@]}" \
    "${bench[@]/#/$root/}" "${monitor[@]/#/$root/}"
) > "$work/build.log" 2>&1 || {
  grep -m 5 '%Error' "$work/build.log" || tail -5 "$work/build.log"
  fail "the bench does not build (log in $work/build.log)"
}
binary=$work/obj/rcw_tb
[ -x "$binary" ] || fail "the build left no executable"
grep -q "MODDUP: $cells:.*'DFFASRHQNx1_ASAP7_75t_R'" "$work/build.log" \
  && grep -q "$root/$reset_cell:[0-9:]* \.\.\. Location of original declaration" "$work/build.log" \
  || fail "the kit's DFFASRHQNx1_ASAP7_75t_R model was not displaced (log in $work/build.log)"
echo "latency: built the bench in $((SECONDS - start)) s, with $reset_cell for the kit's DFFASRHQNx1_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# One point of a latency search
# ----------------------------------------------------------------------------

declare -A verdict
errors=0

# Sets verdict[CASE.MASTER.LATENCY] to kept or behind
point() {
  local case=$1
  local master=$2
  local latency=$3
  local reference=16
  local display=16
  local log
  local ctus
  local detail
  local responses
  local side
  [ "$master" = reference ] && reference=$latency
  [ "$master" = display ] && display=$latency
  log=$work/runs/$case.$master.$latency.log
  (
    cd "$work/cases/$case"
    timeout 600 "$binary" +test=ratio1 +ref_latency="$reference" +dsp_latency="$display" \
      +verilator+seed+"$seed" +period_ns="$period"
  ) > "$log" 2>&1 || true

  # Each slave's least response time must be its set latency. A failing
  # bench run stops without final blocks, so only kept points give the most.
  for side in reference:$reference display:$display; do
    responses=$(grep "^latency: ${side%:*} least response time " "$log" | tail -1 || true)
    if ! [[ $responses =~ time\ ([0-9]+)\ cycles ]] || [ "${BASH_REMATCH[1]}" -ne "${side#*:}" ]; then
      printf '%-12s %-9s %5d  ERROR   the %s slave did not answer at %s cycles (log in %s)\n' \
        "$case" "$master" "$latency" "${side%:*}" "${side#*:}" "$log"
      errors=$((errors + 1))
      return
    fi
  done
  detail=$(sed -n "s/^latency: $master responses \([0-9]*\), from the later of AW and the last W beat to B \([0-9]*\) to \([0-9]*\) cycles.*/B \2 to \3 cycles after AW and the last W beat, \1 responses/p" "$log")

  ctus=$(sed -n 's/^timing: all \([0-9]*\) CTU times match the pacing rule$/\1/p' "$log")
  if grep -qx 'BENCH PASS' "$log" && [ -n "$ctus" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict[$case.$master.$latency]=kept
    printf '%-12s %-9s %5d  kept    all %d CTU times match, %s\n' "$case" "$master" "$latency" "$ctus" "${detail:-no response summary}"
  elif grep -q '^BENCH FAIL CTU .* the pacing rule gives ' "$log"; then
    verdict[$case.$master.$latency]=behind
    printf '%-12s %-9s %5d  behind  %s\n' "$case" "$master" "$latency" \
      "$(sed -n 's/^BENCH FAIL CTU \([0-9]*\) (\(x [0-9]*, y [0-9]*\), tile [0-9]*) took \([0-9]*\) cycles, the pacing rule gives \([0-9]*\) .*/CTU \1 (\2) took \3 cycles where the pacing rule gives \4/p' "$log" | head -1)"
  else
    printf '%-12s %-9s %5d  ERROR   %s (log in %s)\n' "$case" "$master" "$latency" \
      "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict')" "$log"
    errors=$((errors + 1))
  fi
}

# ----------------------------------------------------------------------------
# Latency search
# ----------------------------------------------------------------------------

declare -A limit
brackets_missed=0
kept=-1
behind=-1

# Largest kept and smallest behind latency measured so far
bounds() {
  local case=$1
  local master=$2
  local key
  local value
  kept=-1
  behind=-1
  for key in "${!verdict[@]}"; do
    [[ $key == "$case.$master."* ]] || continue
    value=${key##*.}
    if [ "${verdict[$key]}" = kept ] && [ "$value" -gt "$kept" ]; then
      kept=$value
    fi
    if [ "${verdict[$key]}" = behind ] && { [ "$behind" -lt 0 ] || [ "$value" -lt "$behind" ]; }; then
      behind=$value
    fi
  done
}

# Measures the given latencies, widens the range by factors of two until a
# kept point lies below a behind point, then halves the gap to one cycle
search() {
  local case=$1
  local master=$2
  shift 2
  local latency
  local tries
  local middle
  for latency in "$@"; do
    point "$case" "$master" "$latency"
  done

  bounds "$case" "$master"
  tries=0
  while [ "$tries" -lt 4 ] && { [ "$kept" -lt 0 ] || [ "$behind" -lt 0 ]; }; do
    if [ "$behind" -lt 0 ]; then
      latency=$((kept * 2))
    else
      latency=$((behind / 2))
    fi
    point "$case" "$master" "$latency"
    [ -n "${verdict[$case.$master.$latency]:-}" ] || break
    bounds "$case" "$master"
    tries=$((tries + 1))
  done
  if [ "$kept" -lt 0 ] || [ "$behind" -lt 0 ]; then
    echo "latency: $case $master: no kept point below a behind point"
    brackets_missed=$((brackets_missed + 1))
    return
  fi
  if [ "$kept" -gt "$behind" ]; then
    echo "latency: $case $master: kept at $kept cycles but behind at $behind, so no single limit"
    brackets_missed=$((brackets_missed + 1))
    return
  fi
  while [ $((behind - kept)) -gt 1 ]; do
    middle=$(((kept + behind) / 2))
    point "$case" "$master" "$middle"
    [ -n "${verdict[$case.$master.$middle]:-}" ] || break
    bounds "$case" "$master"
  done
  if [ $((behind - kept)) -ne 1 ]; then
    echo "latency: $case $master: search stopped between $kept and $behind cycles"
    brackets_missed=$((brackets_missed + 1))
    return
  fi
  limit[$case.$master]="$kept $behind"
  echo "latency: $case $master: kept at $kept cycles, behind from $behind cycles"
}

# ----------------------------------------------------------------------------
# Response latency at full input rate
# ----------------------------------------------------------------------------

start=$SECONDS
echo
echo "case         master    latency verdict"

# Control points. The bench's own 16 cycles must be kept. At twice the CTU
# time 32 bursts cannot carry a CTU of either copy, so 3072 must fall behind.
controls=0
for master in display reference; do
  point r1_128x128 "$master" 16
  [ "${verdict[r1_128x128.$master.16]:-}" = kept ] || controls=$((controls + 1))
  point r1_128x128 "$master" 3072
  [ "${verdict[r1_128x128.$master.3072]:-}" = behind ] || controls=$((controls + 1))
done

# Each search runs in a subshell of its own, at most $jobs at a time, and
# ends its output with a line that gives its limit and its faults
mkdir -p "$work/searches"
for case in "${pairs[@]}"; do
  for master in display reference; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    first=(1024 2048)
    if [ "${case%%_*}" = r1 ] && [ "$master" = display ]; then
      first=(256 512)
    fi
    (
      errors=0
      brackets_missed=0
      search "$case" "$master" "${first[@]}"
      echo "search $case $master errors $errors missed $brackets_missed limit ${limit[$case.$master]:-none}"
    ) > "$work/searches/$case.$master.txt" 2>&1 &
  done
done
wait

# Least covered latency per ratio and master over the cases
declare -A least_kept
declare -A least_case
for case in "${pairs[@]}"; do
  for master in display reference; do
    file=$work/searches/$case.$master.txt
    grep -v '^search ' "$file" || true
    summary=$(grep '^search ' "$file" || true)
    read -r _ _ _ _ failed _ missed _ kept behind <<< "${summary:-search - - errors 1 missed 1 limit none}"
    errors=$((errors + failed))
    brackets_missed=$((brackets_missed + missed))
    [ "$kept" != none ] || continue
    limit[$case.$master]="$kept $behind"
    key=${case%%_*}.$master
    if [ -z "${least_kept[$key]:-}" ] || [ "$kept" -lt "${least_kept[$key]}" ]; then
      least_kept[$key]=$kept
      least_case[$key]=$case
    fi
  done
done
echo "latency: searches and points ran in $((SECONDS - start)) s with up to $jobs at a time"

# ----------------------------------------------------------------------------
# pic_done latency over the bench's runs
# ----------------------------------------------------------------------------

# From the later of the picture's last reference and display B handshakes
# to the edge with pic_done high. The monitor finds a burst's picture from
# the slaves' regions and also prints the response that each slave records
# as completing the picture, and the two must agree.
start=$SECONDS
echo
echo "run            pictures  pic_done latency"
least=-1
most=-1
count=0
differ=0
for test in "${tests[@]}"; do
  log=$work/runs/bench.$test.log
  timeout 600 "$binary" +test="$test" +verilator+seed+"$seed" +period_ns="$period" > "$log" 2>&1 || true
  if ! grep -qx 'BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    printf '%-14s ERROR  %s (log in %s)\n' "$test" \
      "$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict')" "$log"
    errors=$((errors + 1))
    continue
  fi
  if grep -q 'is not the bench' "$log"; then
    printf '%-14s ERROR  %s\n' "$test" "$(grep -m 1 'is not the bench' "$log")"
    errors=$((errors + 1))
    continue
  fi
  figures=$(awk '
    /^latency: pic_done picture .* latency / {
      if ($11 + 0 != $16 + 0 || $13 + 0 != $17 + 0) differ++
      if ($20 + 0 != 0 || $21 + 0 != 0) unclosed++
      if (count == 0 || $23 < least) least = $23
      if (count == 0 || $23 > most) most = $23
      count++
    }
    END { printf "%d %d %d %d %d", count, least, most, differ, unclosed }' "$log")
  read -r pictures low high mismatched open <<< "$figures"
  if [ "$pictures" -eq 0 ] || [ "$open" -ne 0 ]; then
    printf '%-14s ERROR  %d pictures timed, %d with bursts still open at pic_done (log in %s)\n' \
      "$test" "$pictures" "$open" "$log"
    errors=$((errors + 1))
    continue
  fi
  printf '%-14s %8d  %d to %d cycles' "$test" "$pictures" "$low" "$high"
  if [ "$mismatched" -gt 0 ]; then
    printf ', %d pictures whose last response is not the slave record' "$mismatched"
  fi
  printf '\n'
  differ=$((differ + mismatched))
  count=$((count + pictures))
  if [ "$least" -lt 0 ] || [ "$low" -lt "$least" ]; then
    least=$low
  fi
  if [ "$high" -gt "$most" ]; then
    most=$high
  fi
done
echo "latency: bench runs took $((SECONDS - start)) s"

# Per picture, with the last response at the ports and the CTUs at the end
# of the picture in input order that write no display data
picture_lines() {
  awk '
    /^latency: pic_done picture .* latency / {
      side = ($11 + 0 > $13 + 0) ? "reference" : ($13 + 0 > $11 + 0) ? "display" : "both"
      print $4, side, $23
    }' "$1"
}

echo
echo "run            picture  CTUs  empty at end  last response  pic_done latency"
for test in "${tests[@]}"; do
  log=$work/runs/bench.$test.log
  grep -qx 'BENCH PASS' "$log" || continue
  while read -r picture side latency; do
    read -r ctus empty <<< "${trailing[$test.$picture]:-? ?}"
    printf '%-14s %7d  %4s  %12s  %-13s  %d cycles\n' "$test" "$picture" "$ctus" "$empty" "$side" "$latency"
  done < <(picture_lines "$log")
done

# ----------------------------------------------------------------------------
# pic_done latency on cases of one picture
# ----------------------------------------------------------------------------

# Runs a case of one picture with the slaves at the given latencies, or
# with the display responses held to the end of the stream, and sets result
# to the pic_done latency and the master of the last response, or problem
# to what went wrong
problem=
result=
ctu_run() {
  local name=$1
  local reference=$2
  local display=$3
  local log=$4
  local hold=${5:-}
  local ctus
  local display_kept
  read -r ctus _ <<< "${trailing[$name.0]}"
  problem=
  result=
  (
    cd "$work/cases/$name"
    timeout 600 "$binary" +test=ratio1 +ref_latency="$reference" +dsp_latency="$display" \
      +verilator+seed+"$seed" +period_ns="$period" ${hold:+"+dsp_hold_to_end"}
  ) > "$log" 2>&1 || true
  if [ -n "$hold" ]; then
    display_kept=$(grep -c '^latency: display responses held ' "$log" || true)
  else
    display_kept=$(grep "^latency: display least response time " "$log" | tail -1 | grep -c " time $display cycles " || true)
  fi
  if ! grep -qx 'BENCH PASS' "$log" || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    problem="$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || echo 'no verdict')"
  elif ! grep -q "^timing: all $ctus CTU times match the pacing rule$" "$log"; then
    problem="the CTU times were not all checked"
  elif [ "$display_kept" -ne 1 ] \
      || ! grep "^latency: reference least response time " "$log" | tail -1 | grep -q " time $reference cycles "; then
    problem="a slave did not answer at its set latency or hold"
  elif grep -q 'is not the bench' "$log"; then
    problem="$(grep -m 1 'is not the bench' "$log")"
  elif [ "$(picture_lines "$log" | wc -l)" -ne 1 ]; then
    problem="$(picture_lines "$log" | wc -l) pic_done pulses timed, expected 1"
  elif ! awk '/^latency: pic_done picture .* latency / { exit !($11 + 0 == $16 + 0 && $13 + 0 == $17 + 0 && $20 + 0 == 0 && $21 + 0 == 0) }' "$log"; then
    problem="the last responses at the ports are not the slave records, or bursts were open at pic_done"
  else
    read -r _ side latency <<< "$(picture_lines "$log")"
    result="$latency $side"
  fi
}

# Each case of trailing CTUs without display data runs at the bench's 16
# cycles on both masters, where the header write of the last CTU gives the
# last response, and with the display slave at 8192 cycles. The display
# response of the top CTU row then comes after every reference response,
# and the end-of-CTU markers of the lower CTUs wait behind it in the
# display queue.
start=$SECONDS
display_latencies=(16 8192)
echo
echo "case          display  CTUs  empty at end  last response  pic_done latency"
declare -A tail_latency
for name in empty_end_1 empty_end_2 empty_end_4; do
  read -r ctus empty <<< "${trailing[$name.0]}"
  for display in "${display_latencies[@]}"; do
    ctu_run "$name" 16 "$display" "$work/runs/$name.$display.log"
    if [ -z "$problem" ] && [ "$display" -ne 16 ] && [ "${result#* }" != display ]; then
      problem="the last response is the ${result#* } one, so the display latency is too short"
    fi
    if [ -n "$problem" ]; then
      printf '%-13s %8d  ERROR  %s (log in %s)\n' "$name" "$display" "$problem" "$work/runs/$name.$display.log"
      errors=$((errors + 1))
      continue
    fi
    tail_latency[$name.$display]=$result
    printf '%-13s %8d  %4d  %12d  %-13s  %d cycles\n' "$name" "$display" "$ctus" "$empty" "${result#* }" "${result%% *}"
  done
done

# The end of the last CTU after a fast reference response, with both
# slaves answering one cycle after the last W beat, and end-of-CTU markers
# queued between display bursts whose responses come on consecutive cycles
echo
echo "case                slaves (cycles)             last response  pic_done latency"
declare -A ctu_latency
for entry in "fast_reference_10 1 1" "fast_reference_1 1 1" "queued_ends 16 16 held"; do
  read -r name reference display extra <<< "$entry"
  ctu_run "$name" "$reference" "$display" "$work/runs/$name.log" "$extra"
  if [ -n "$problem" ]; then
    printf '%-19s ERROR  %s (log in %s)\n' "$name" "$problem" "$work/runs/$name.log"
    errors=$((errors + 1))
    continue
  fi
  ctu_latency[$name]=$result
  printf '%-19s reference %d, display %-6s  %-13s  %d cycles\n' "$name" "$reference" \
    "$display${extra:+ held}" "${result#* }" "${result%% *}"
done
echo "latency: runs of one picture took $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# pic_done bounds
# ----------------------------------------------------------------------------

# The specification's bounds (section 5) over every pulse timed above: at
# least done_least cycles after the picture's own last response, and at
# most done_most + k after the latest of its last responses, those of
# earlier pictures and the previous pulse, for a picture whose last k CTUs
# write no display data
done_least=8
done_most=40
bound_pulses=0
bound_after=0
bound_early=0
bound_late=0
bound_unknown=0
bound_low=none
bound_high=none
for log in "$work"/runs/bench.*.log "$work"/runs/empty_end_*.log "$work"/runs/fast_reference_*.log \
    "$work"/runs/queued_ends.log; do
  [ -f "$log" ] || continue
  name=${log##*/}
  name=${name%.log}
  name=${name#bench.}
  name=${name%.[0-9]*}
  while read -r latency; do
    bound_pulses=$((bound_pulses + 1))
    [ "$latency" -ge "$done_least" ] || bound_early=$((bound_early + 1))
    if [ "$bound_low" = none ] || [ "$latency" -lt "$bound_low" ]; then
      bound_low=$latency
    fi
  done < <(sed -n 's/^latency: pic_done picture .*, latency \([0-9-]*\)$/\1/p' "$log")
  while read -r picture cycles; do
    bound_after=$((bound_after + 1))
    read -r _ empty <<< "${trailing[$name.$picture]:-none none}"
    if [ "$empty" = none ]; then
      bound_unknown=$((bound_unknown + 1))
      continue
    fi
    [ "$cycles" -le $((done_most + empty)) ] || bound_late=$((bound_late + 1))
    if [ "$bound_high" = none ] || [ "$((cycles - empty))" -gt "$bound_high" ]; then
      bound_high=$((cycles - empty))
    fi
  done < <(sed -n 's/^latency: pic_done picture \([0-9]*\), \([0-9-]*\) cycles after the latest event .*/\1 \2/p' "$log")
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
echo "Summary"
for case in "${pairs[@]}"; do
  for master in display reference; do
    if [ -n "${limit[$case.$master]:-}" ]; then
      read -r kept behind <<< "${limit[$case.$master]}"
      printf '  %-12s %-9s  kept up to %d cycles, behind from %d cycles\n' "$case" "$master" "$kept" "$behind"
    else
      printf '  %-12s %-9s  no limit found\n' "$case" "$master"
    fi
  done
done
for key in r1.display r1.reference r4.display r4.reference; do
  ratio=1.0
  [ "${key%%.*}" = r4 ] && ratio=4.0
  if [ -n "${least_kept[$key]:-}" ]; then
    read -r _ behind <<< "${limit[${least_case[$key]}.${key#*.}]}"
    printf '  least covered at ratio %s, %-9s  %d cycles on %s, behind from %d\n' \
      "$ratio" "${key#*.}" "${least_kept[$key]}" "${least_case[$key]}" "$behind"
  else
    printf '  least covered at ratio %s, %-9s  none\n' "$ratio" "${key#*.}"
    brackets_missed=$((brackets_missed + 1))
  fi
done
printf '  %-18s %d of 4 wrong (16 cycles kept and 3072 behind on both masters on r1_128x128)\n' "controls" "$controls"
if [ "$count" -gt 0 ]; then
  printf '  %-18s %d to %d cycles over %d pictures in %d runs\n' "pic_done" "$least" "$most" "$count" "${#tests[@]}"
  cat "$work"/runs/bench.*.log | awk '
    /^latency: pic_done picture .* latency / {
      side = ($11 + 0 > $13 + 0) ? "reference" : ($13 + 0 > $11 + 0) ? "display" : "both"
      if (!(side in count) || $23 < least[side]) least[side] = $23
      if (!(side in count) || $23 > most[side]) most[side] = $23
      count[side]++
    }
    END {
      for (side in count) {
        printf "  %-18s %d to %d cycles over %d pictures whose last response is %s\n",
               "", least[side], most[side], count[side], (side == "both") ? "on both masters at once" : "the " side " one"
      }
    }' | sort
fi
if [ "$differ" -gt 0 ]; then
  echo "  $differ pictures whose last response at the ports is not the slave record"
fi
echo "  pic_done latency after trailing CTUs without display data, at display latency ${display_latencies[0]} and ${display_latencies[1]}"
for name in empty_end_1 empty_end_2 empty_end_4; do
  read -r _ empty <<< "${trailing[$name.0]}"
  printf '  %-18s %d empty' "$name" "$empty"
  separator=
  for display in "${display_latencies[@]}"; do
    if [ -n "${tail_latency[$name.$display]:-}" ]; then
      read -r latency side <<< "${tail_latency[$name.$display]}"
      printf '%s  %d cycles after the %s response' "$separator" "$latency" "$side"
    else
      printf '%s  no figure' "$separator"
    fi
    separator=,
  done
  printf '\n'
done
for name in fast_reference_10 fast_reference_1 queued_ends; do
  if [ -n "${ctu_latency[$name]:-}" ]; then
    read -r latency side <<< "${ctu_latency[$name]}"
    printf '  %-18s %d cycles after the %s response\n' "$name" "$latency" "$side"
  else
    printf '  %-18s no figure\n' "$name"
  fi
done
printf '  %-18s %d pulses, at least %s cycles after the own last response (%d below %d), at most k + %s after the latest event (%d above k + %d)\n' \
  "pic_done bounds" "$bound_pulses" "$bound_low" "$bound_early" "$done_least" "$bound_high" "$bound_late" "$done_most"

status=0
if [ "$errors" -gt 0 ]; then
  echo "latency: $errors runs failed to give a verdict"
  status=1
fi
if [ "$controls" -gt 0 ]; then
  echo "latency: $controls control points gave the wrong verdict"
  status=1
fi
if [ "$brackets_missed" -gt 0 ]; then
  echo "latency: $brackets_missed searches did not bracket their limit"
  status=1
fi
if [ "$bound_pulses" -eq 0 ] || [ "$bound_after" -ne "$bound_pulses" ] || [ "$bound_unknown" -gt 0 ]; then
  echo "latency: $bound_pulses pulses timed, $bound_after from the latest event, $bound_unknown without a count of trailing CTUs"
  status=1
fi
if [ "$bound_early" -gt 0 ] || [ "$bound_late" -gt 0 ]; then
  echo "latency: pic_done outside the specification's bounds on $((bound_early + bound_late)) pulses"
  status=1
fi
echo "latency: wall time $SECONDS s"
[ "$status" -eq 0 ] || fail "see the lines above (logs in $work/runs)"
echo "latency: PASS"
