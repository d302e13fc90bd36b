#!/bin/bash
# Compares the hand-off files of releases 1.0 to 1.4 in two build folders (each the flow folder, such as
# build/flow) byte for byte, and fails on any file that differs or is missing in either. A SPEF's *DATE
# line holds the time at which it was written, so it is left out of the comparison.
set -u -o pipefail

reference=${1:?reference flow folder}
build=${2:?flow folder to compare}

files=(
  final/tpg_quadrant.def
  capture_eco/tpg_quadrant.def
  function_eco/tpg_quadrant.def
  spare_eco/tpg_quadrant.def
  metal_eco/tpg_quadrant.def
  spare_eco/spares.csv
  metal_eco/spares.csv
  metal_eco/spare_map.csv
)
for folder in views eco_views views_1_2 views_1_3 views_1_4; do
  for name in tpg_quadrant.lef tpg_quadrant_ss.lib tpg_quadrant_ff.lib tpg_quadrant_test_ss.lib \
    tpg_quadrant_test_ff.lib tpg_quadrant.pins tpg_quadrant.v tpg_quadrant.spef; do
    if [ -e "$reference/$folder/$name" ]; then
      files+=("$folder/$name")
    fi
  done
done

failed=0
for file in "${files[@]}"; do
  if [ ! -f "$reference/$file" ] || [ ! -f "$build/$file" ]; then
    echo "MISSING $file"
    failed=1
  elif cmp -s <(grep -v '^\*DATE ' "$reference/$file") <(grep -v '^\*DATE ' "$build/$file"); then
    echo "same    $file $(sha256sum < "$build/$file" | cut -c1-16)"
  else
    echo "DIFFERS $file"
    failed=1
  fi
done

if [ "$failed" = 0 ]; then
  echo "same files: PASS, ${#files[@]} files"
else
  echo "same files: FAIL"
fi
exit $failed
