#!/bin/bash
# Rebuilds release 1.0 to GDS, the capture ECO of release 1.1 on it and the functional ECO of release 1.2
# on that, runs the whole sign-off of each database and the project's own checks on all three.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${SIGNOFF_RUN_DIR:-build/signoff_run}
jobs=${SIGNOFF_JOBS:-8}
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

# RELEASE 1.0
# The views come before its sign-off run, which holds the committed ones equal to them. That run goes on
# in the background while the ECO is built and the own checks of the final database run.
build synth floorplan pdn place cts route eco final gds views
release_signoff=
if [ "$built" = 1 ]; then
  ( step signoff-1.0 signoff_run signoff/tpg_quadrant.toml build/signoff/full signoff-1.0 ) &
  release_signoff=$!
else
  step signoff-1.0 true
fi

step clock-report make --no-print-directory clock-report STAGE=final
step gating-report make --no-print-directory gating-report STAGE=final
step cell-report make --no-print-directory cell-report STAGE=final
step scan-sim make --no-print-directory scan-sim SCAN_STAGE=final
step capture-sim make --no-print-directory capture-sim CAPTURE_STAGE=final
step reset-x make --no-print-directory reset-x
step views-check make --no-print-directory views-check

# RELEASE 1.1
# Its sign-off starts once that of release 1.0 has ended, since two at once would share the memory.
build capture-eco eco-views
if [ -n "$release_signoff" ]; then
  wait "$release_signoff"
  grep -q "^signoff-1.0 *pass " "$out/summary.txt" || failed+=(signoff-1.0)
fi
eco_signoff=
if [ "$built" = 1 ]; then
  ( step signoff-1.1 signoff_run signoff/tpg_quadrant_eco.toml build/signoff/eco signoff-1.1 ) &
  eco_signoff=$!
else
  step signoff-1.1 true
fi

step clock-report-eco make --no-print-directory clock-report STAGE=capture_eco
step gating-report-eco make --no-print-directory gating-report STAGE=capture_eco
step cell-report-eco make --no-print-directory cell-report STAGE=capture_eco
step scan-sim-eco make --no-print-directory scan-sim SCAN_STAGE=capture_eco
step capture-sim-eco make --no-print-directory capture-sim CAPTURE_STAGE=capture_eco \
  CAPTURE_REFERENCE="$root/build/flow/capture_sim_final/capture_state.txt"
step reset-x-eco make --no-print-directory reset-x-eco
step eco-views-check make --no-print-directory eco-views-check

# RELEASE 1.2
build source-1.2 synth-1.2 function-patch function-eco views-1.2
step equiv-1.2 make --no-print-directory equiv-1.2
step clock-report-1.2 make --no-print-directory clock-report STAGE=function_eco
step gating-report-1.2 make --no-print-directory gating-report STAGE=function_eco
step cell-report-1.2 make --no-print-directory cell-report STAGE=function_eco
step layout-check-1.2 make --no-print-directory layout-check-1.2
step scan-sim-1.2 make --no-print-directory scan-sim-1.2
step capture-sim-1.2 make --no-print-directory capture-sim-1.2
step reset-x-1.2 make --no-print-directory reset-x-1.2
step views-check-1.2 make --no-print-directory views-1.2-check
if [ -n "$eco_signoff" ]; then
  wait "$eco_signoff"
  grep -q "^signoff-1.1 *pass " "$out/summary.txt" || failed+=(signoff-1.1)
fi
step signoff-1.2 signoff_run signoff/tpg_quadrant_1_2.toml build/signoff/release_1_2 signoff-1.2

echo
for name in signoff-1.0 signoff-1.1 signoff-1.2; do
  if [ -s "$out/verdict_$name.txt" ]; then
    echo "$name:"
    cat "$out/verdict_$name.txt"
  fi
done
if [ "${#failed[@]}" -gt 0 ]; then
  echo "make signoff: FAIL in ${failed[*]}"
  exit 1
fi
echo "make signoff: PASS"
