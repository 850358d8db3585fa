#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# function checks of both levels, beside the slice flow
signoff run signoff/iopmp_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-slice -j 5 \
  > "$logs/slice-function.log" 2>&1 &
slice_function=$!
signoff run signoff/iopmp.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-top -j 5 \
  > "$logs/top-function.log" 2>&1 &
top_function=$!

# four-state start-up of the control outputs, and the same check refusing a copy with a reset removed
xcheck=0
scripts/xcheck --work build/ci/xcheck > "$logs/xcheck.log" 2>&1 || xcheck=1
if scripts/xcheck --work build/ci/xcheck-bad --bad > "$logs/xcheck-bad.log" 2>&1; then
  echo "xcheck passed a copy with a reset removed" >> "$logs/xcheck-bad.log"
  xcheck=1
fi

# slice through global placement, then its placed floorplan, its scan chains and the top's synthesis
flow=0
make ci-place > "$logs/flow.log" 2>&1 || flow=1
if [ $flow -eq 0 ]; then
  make check-floorplan check-floorplan-bad scan-place synth-top >> "$logs/flow.log" 2>&1 || flow=1
fi

# the placed slice's spare cells, and the same check refusing its bad copies
if [ $flow -eq 0 ]; then
  scripts/spare_check build/flow/iopmp_slice/results/3_place.odb --work build/ci/spares >> "$logs/flow.log" 2>&1 || flow=1
  scripts/spare_check build/flow/iopmp_slice/results/3_place.odb --work build/ci/spares-bad --bad >> "$logs/flow.log" 2>&1 || flow=1
fi

# constraints of every level before routing
early=0
if [ $flow -eq 0 ]; then
  signoff run signoff/iopmp_slice.toml --early build/flow/iopmp_slice/results/3_3_place_gp.odb \
    --out build/signoff/ci-slice-early -j 4 > "$logs/slice-early.log" 2>&1 || early=1
  signoff run signoff/iopmp.toml --early build/flow/iopmp/results/1_2_yosys.v \
    --out build/signoff/ci-top-early -j 4 > "$logs/top-early.log" 2>&1 || early=1
else
  early=1
fi

wait $slice_function
slice_status=$?
wait $top_function
top_status=$?

for log in "$logs"/*-function.log "$logs"/*-early.log; do
  [ -f "$log" ] && { echo "== $log"; grep -E "^(PASS|FAIL|OPEN|SIGNOFF)|^ +fail" "$log"; }
done
echo "== flow"
grep -E "^(CHECK|FAIL|PASS)|check_floorplan|SCAN SHIFT|scan_shift_sim|spare check|bad case|Error|ERROR" "$logs/flow.log" | tail -40

echo "== xcheck"
tail -n 2 "$logs/xcheck.log" "$logs/xcheck-bad.log"

status=0
[ $xcheck -eq 0 ] || { echo "four-state start-up check failed"; status=1; }
[ $slice_status -eq 0 ] || { echo "slice function checks failed"; status=1; }
[ $top_status -eq 0 ] || { echo "top function checks failed"; status=1; }
[ $flow -eq 0 ] || { echo "flow through placement failed; see $logs/flow.log"; tail -30 "$logs/flow.log"; status=1; }
[ $early -eq 0 ] || { echo "early sign-off failed"; status=1; }
exit $status
