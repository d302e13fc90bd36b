#!/bin/bash
# Rebuilds the design to GDS, runs the whole sign-off and the project's own checks on the final database.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
config=${SIGNOFF_CONFIG:-signoff/tpg_quadrant.toml}
out=${SIGNOFF_RUN_DIR:-build/signoff_run}
signoff_out=${SIGNOFF_OUT:-build/signoff/full}
jobs=${SIGNOFF_JOBS:-8}
flags=${SIGNOFF_FLAGS:-}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt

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
  printf "%-14s %-8s %6d s  %s\n" "$name" "$result" $(($(date +%s) - start)) "$out/$name.log" | tee -a "$out/summary.txt"
}

# A sign-off run passes only on its verdict line, whatever its exit code.
signoff_run() {
  signoff run "$config" -j "$jobs" $flags --out "$signoff_out" | tee "$out/signoff.out"
  grep -q "^SIGNOFF PASS" "$out/signoff.out"
}

# BUILD
# The views come before the sign-off run, which holds the committed ones equal to them.
for stage in synth floorplan pdn place cts route eco final gds views; do
  step "$stage" make --no-print-directory "$stage"
  [ "${failed[*]-}" = "" ] || built=0
done

# SIGN-OFF
step signoff signoff_run

# OWN CHECKS ON THE FINAL DATABASE
step clock-report make --no-print-directory clock-report STAGE=final
step gating-report make --no-print-directory gating-report STAGE=final
step cell-report make --no-print-directory cell-report STAGE=final
step scan-sim make --no-print-directory scan-sim SCAN_STAGE=final
step reset-x make --no-print-directory reset-x
step views-check make --no-print-directory views-check

echo
if [ -s "$out/signoff.out" ]; then
  grep -E "^(PASS|FAIL|N/A|OPEN|NOTE)|^figures:|^SIGNOFF " "$out/signoff.out" | tee "$out/verdict.txt"
fi
if [ "${#failed[@]}" -gt 0 ]; then
  echo "make signoff: FAIL in ${failed[*]}"
  exit 1
fi
echo "make signoff: PASS"
