#!/bin/bash
# Rebuilds release 2.0 from synthesis to GDS with its views, and release 1.0 through placement as the frozen
# start of its pins and outline, runs the whole sign-off of release 2.0 and the project's own checks on its
# database.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${SIGNOFF_RUN_DIR:-build/signoff_run}
jobs=${SIGNOFF_JOBS:-7}
flags=${SIGNOFF_FLAGS:-}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.out "$out"/summary.txt "$out"/verdict*.txt

failed=()
built=1

# $1 names the step, the rest is its command. A step after a failed build stage is not run and fails.
step() {
  local name=$1
  shift
  local start result
  start=$(date +%s)
  if [ "$built" = 0 ]; then
    result="NOT RUN"
    echo "not run: an earlier build stage failed" > "$out/$name.log"
  elif "$@" > "$out/$name.log" 2>&1; then
    result=pass
  else
    result=FAIL
  fi
  [ "$result" = pass ] || failed+=("$name")
  printf "%-22s %-8s %6d s  %s\n" "$name" "$result" $(($(date +%s) - start)) "$out/$name.log" | tee -a "$out/summary.txt"
}

build() {
  local stage
  for stage in "$@"; do
    step "$stage" make --no-print-directory "$stage"
    [ "${failed[*]-}" = "" ] || built=0
  done
}

# A sign-off run passes only on its verdict line, whatever its exit code.
signoff_run() {
  local config=$1 folder=$2 name=$3
  signoff run "$config" -j "$jobs" $flags --out "$folder" > "$out/$name.out"
  grep -E "^(PASS|FAIL|N/A|OPEN|NOTE)|^figures:|^SIGNOFF " "$out/$name.out" > "$out/verdict_$name.txt"
  grep -q "^SIGNOFF PASS" "$out/$name.out"
}

# The sign-off run goes in the background while the own checks run.
# $1 is the configuration, $2 its folder and $3 the step's name; the process number is left in $started.
start_signoff() {
  started=
  if [ "$built" = 1 ]; then
    ( step "$3" signoff_run "$1" "$2" "$3" ) &
    started=$!
  else
    step "$3" true
  fi
}

finish_signoff() {
  local pid=$1 name=$2
  if [ -n "$pid" ]; then
    wait "$pid"
    grep -q "^$name *pass " "$out/summary.txt" || failed+=("$name")
  fi
}

# RELEASE 1.0 THROUGH PLACEMENT
# The frozen start of release 2.0's pins, pin order and outline, which releases 1.1 to 1.4 kept.
build place

# RELEASE 2.0
# The views come before the sign-off run, which holds the committed ones equal to them.
build synth-2.0 floorplan-2.0 pdn-2.0 place-2.0 spares-2.0 cts-2.0 route-2.0 final-2.0 gds-2.0 spare-list-2.0 \
  views-2.0
start_signoff signoff/tpg_quadrant_2_0.toml build/signoff/release_2_0 signoff-2.0
signoff_2_0=$started

step equiv-2.0 make --no-print-directory equiv-2.0
step equiv-place-2.0 make --no-print-directory equiv-place-2.0
step unit-sim make --no-print-directory unit-sim
step unit-sim-fault make --no-print-directory unit-sim-fault
step ir-2.0 make --no-print-directory ir-2.0
step ir-final-2.0 make --no-print-directory ir-final-2.0
step clock-report-2.0 make --no-print-directory clock-report-2.0
step gating-report-2.0 make --no-print-directory gating-report-2.0
step cell-report-2.0 make --no-print-directory cell-report-2.0
step layout-check-2.0 make --no-print-directory layout-check-2.0
step scan-sim-2.0 make --no-print-directory scan-sim-2.0
step capture-sim-2.0 make --no-print-directory capture-sim-2.0
step reset-x-2.0 make --no-print-directory reset-x-2.0
step views-check-2.0 make --no-print-directory views-check-2.0
finish_signoff "$signoff_2_0" signoff-2.0

echo
if [ -s "$out/verdict_signoff-2.0.txt" ]; then
  echo "signoff-2.0:"
  cat "$out/verdict_signoff-2.0.txt"
fi
if [ "${#failed[@]}" -gt 0 ]; then
  echo "make signoff: FAIL in ${failed[*]}"
  exit 1
fi
echo "make signoff: PASS"
