#!/bin/bash
# Rebuilds release 1.0 to GDS, the capture ECO of release 1.1 on it, the functional ECO of release 1.2 on
# that, the spare cells of release 1.3 on that and the metal-only change of release 1.4 on those, and
# release 2.0 from synthesis in its own build folder, runs the whole sign-off of each database and the
# project's own checks on all six.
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

# Two sign-off runs go side by side, each on half the cores, and the own checks run between them.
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

# RELEASE 1.0
# The views come before its sign-off run, which holds the committed ones equal to them.
build synth floorplan pdn place cts route eco final gds views
start_signoff signoff/tpg_quadrant.toml build/signoff/full signoff-1.0
signoff_1_0=$started

step clock-report make --no-print-directory clock-report STAGE=final
step gating-report make --no-print-directory gating-report STAGE=final
step cell-report make --no-print-directory cell-report STAGE=final
step scan-sim make --no-print-directory scan-sim SCAN_STAGE=final
step capture-sim make --no-print-directory capture-sim CAPTURE_STAGE=final
step reset-x make --no-print-directory reset-x

# RELEASE 1.1
build capture-eco eco-views
start_signoff signoff/tpg_quadrant_eco.toml build/signoff/eco signoff-1.1
signoff_1_1=$started

step views-check make --no-print-directory views-check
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

# RELEASE 1.3
build spare-eco views-1.3
step equiv-1.3 make --no-print-directory equiv-1.3
step clock-report-1.3 make --no-print-directory clock-report STAGE=spare_eco
step gating-report-1.3 make --no-print-directory gating-report STAGE=spare_eco
step cell-report-1.3 make --no-print-directory cell-report STAGE=spare_eco
step layout-check-1.3 make --no-print-directory layout-check-1.3
step scan-sim-1.3 make --no-print-directory scan-sim-1.3
step capture-sim-1.3 make --no-print-directory capture-sim-1.3
step reset-x-1.3 make --no-print-directory reset-x-1.3
step views-check-1.3 make --no-print-directory views-1.3-check

# RELEASE 1.4
build source-1.4 synth-1.4 metal-eco views-1.4
step equiv-1.4 make --no-print-directory equiv-1.4
step clock-report-1.4 make --no-print-directory clock-report STAGE=metal_eco
step gating-report-1.4 make --no-print-directory gating-report STAGE=metal_eco
step cell-report-1.4 make --no-print-directory cell-report STAGE=metal_eco
step layout-check-1.4 make --no-print-directory layout-check-1.4
step scan-sim-1.4 make --no-print-directory scan-sim-1.4
step capture-sim-1.4 make --no-print-directory capture-sim-1.4
step reset-x-1.4 make --no-print-directory reset-x-1.4
step views-check-1.4 make --no-print-directory views-1.4-check

# RELEASE 2.0
# Its sign-off freezes pins, pin order and outline at the release 1.4 DEF, built above.
build synth-2.0 floorplan-2.0 pdn-2.0 place-2.0 spares-2.0 cts-2.0 route-2.0 final-2.0 gds-2.0 spare-list-2.0 \
  views-2.0
step equiv-2.0 make --no-print-directory equiv-2.0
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

# Releases 2.0, 1.2, 1.3 and 1.4 take the places of the earlier runs as those end.
finish_signoff "$signoff_1_0" signoff-1.0
start_signoff signoff/tpg_quadrant_2_0.toml build/signoff/release_2_0 signoff-2.0
signoff_2_0=$started
finish_signoff "$signoff_1_1" signoff-1.1
start_signoff signoff/tpg_quadrant_1_2.toml build/signoff/release_1_2 signoff-1.2
signoff_1_2=$started
finish_signoff "$signoff_2_0" signoff-2.0
start_signoff signoff/tpg_quadrant_1_3.toml build/signoff/release_1_3 signoff-1.3
signoff_1_3=$started
finish_signoff "$signoff_1_2" signoff-1.2
start_signoff signoff/tpg_quadrant_1_4.toml build/signoff/release_1_4 signoff-1.4
signoff_1_4=$started
finish_signoff "$signoff_1_3" signoff-1.3
finish_signoff "$signoff_1_4" signoff-1.4

echo
for name in signoff-1.0 signoff-1.1 signoff-2.0 signoff-1.2 signoff-1.3 signoff-1.4; do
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
