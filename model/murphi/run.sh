#!/bin/bash
# ============================================================================
# run.sh  Model-check completion ordering with Rumur
# ============================================================================
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${MURPHI_BUILD:-$here/../../build/control/murphi}
threads=${MURPHI_THREADS:-3}
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
  echo "run.sh: rumur not found (Debian package rumur)" >&2
  exit 1
fi

failed=0

# Build one model with FAULT set, run it and compare the verdict with the
# expected one: "pass", or the message of the assertion that must fail.
check() {
  local model=$1
  local fault=$2
  local expect=$3
  local name=${model%.m}_fault$fault
  local verdict

  sed "s/^\(  FAULT *: \)0;/\1$fault;/" "$here/$model" > "$out/$name.m"
  if ! grep -q "^  FAULT *: $fault;" "$out/$name.m"; then
    echo "FAIL $name: FAULT constant not found"
    failed=1
    return
  fi

  rumur --quiet --threads "$threads" --deadlock-detection stuck \
    --output "$out/$name.c" "$out/$name.m"
  gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # Five minutes at most, so a model that grew too large shows as a failure
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || true

  if grep -q "No error found" "$out/$name.log"; then
    verdict=pass
  elif grep -q "$expect" "$out/$name.log"; then
    verdict=$expect
  else
    verdict=other
  fi

  if [ "$verdict" = "$expect" ]; then
    echo "ok   $name: $expect ($(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' "$out/$name.log"))"
  else
    echo "FAIL $name: expected $expect, see $out/$name.log"
    failed=1
  fi
}

# Completion messages of both masters
check completion.m 0 pass
check completion.m 1 "pic_done before the last write response"
check completion.m 2 "pic_done before the last write response"

# rcw_track pipeline
check track.m 0 pass
check track.m 1 "pic_done before the last done event"
check track.m 2 "pic_done high for two cycles"

exit $failed
