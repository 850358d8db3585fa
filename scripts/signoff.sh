#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-logs
rm -rf "$logs"
mkdir -p "$logs"
record=()
if [ "${RECORD:-0}" = 1 ]; then
  record=(--record)
fi
status=0

step() {
  local name=$1
  shift
  echo "== $name: $* ($(date +%H:%M))"
  if "$@" > "$logs/$name.log" 2>&1; then
    tail -n 2 "$logs/$name.log"
  else
    tail -n 20 "$logs/$name.log"
    echo "FAIL $name, see $logs/$name.log"
    status=1
    return 1
  fi
}

# a check that is expected to refuse its bad input
refuse() {
  local name=$1
  shift
  echo "== $name: $* ($(date +%H:%M))"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "FAIL $name passed its bad input, see $logs/$name.log"
    status=1
  else
    tail -n 2 "$logs/$name.log"
  fi
}

# every level from its sources to GDS, then the chains
# the slice's views come from its routed database only once that exists when make reads the Makefile
step slice make gds-slice NUM_CORES=8
if [ $status -ne 0 ]; then
  exit 1
fi

# the slice's sign-off runs beside the top's layout, and the top's levels check reads it afterwards; the top's
# router takes 12 threads, since its two routes of every net are most of the run
echo "== signoff-iopmp_slice: signoff run signoff/iopmp_slice.toml -j 3 ${record[*]}"
signoff run signoff/iopmp_slice.toml -j 3 "${record[@]}" > "$logs/signoff-iopmp_slice.log" 2>&1 &
slice_signoff=$!
step top make views-slice gds-top NUM_CORES=12
wait $slice_signoff
grep -h "^SIGNOFF" "$logs/signoff-iopmp_slice.log"
grep -q "^SIGNOFF PASS" "$logs/signoff-iopmp_slice.log" || status=1
if [ ! -f build/flow/iopmp/results/6_final.gds ]; then
  exit 1
fi
# the top's sign-off, and beside it the checks that read no sign-off output
echo "== signoff-iopmp: signoff run signoff/iopmp.toml -j 8 ${record[*]} ($(date +%H:%M))"
signoff run signoff/iopmp.toml -j 8 "${record[@]}" > "$logs/signoff-iopmp.log" 2>&1 &
top_signoff=$!
step scan make scan-slice scan-top

# the project's own checks, each with its bad input
step xcheck scripts/xcheck --work build/signoff-own/xcheck
refuse xcheck-bad scripts/xcheck --work build/signoff-own/xcheck-bad --bad
step cell-checks scripts/cell_checks --slice build/flow/iopmp_slice/results --top build/flow/iopmp/results \
  --work build/signoff-own/cells
step cell-checks-bad scripts/cell_checks --slice build/flow/iopmp_slice/results --top build/flow/iopmp/results \
  --work build/signoff-own/cells-bad --bad
step spares-slice scripts/spare_check build/flow/iopmp_slice/results/6_final.odb --work build/signoff-own/spares-slice
step spares-slice-bad scripts/spare_check build/flow/iopmp_slice/results/6_final.odb --work build/signoff-own/spares-slice-bad --bad
step spares-top scripts/spare_check build/flow/iopmp/results/6_final.odb --work build/signoff-own/spares-top
step spares-top-bad scripts/spare_check build/flow/iopmp/results/6_final.odb --work build/signoff-own/spares-top-bad --bad
step formal make formal

wait $top_signoff
echo "== signoff-iopmp ended ($(date +%H:%M))"
grep -h "^SIGNOFF" "$logs/signoff-iopmp.log"
grep -q "^SIGNOFF PASS" "$logs/signoff-iopmp.log" || status=1

# flat timing reads both levels' sign-off output
# release 2.0's goals on the flat design: +10 ps of setup and +5 ps of hold slack
step flat-timing scripts/flat_timing --top build/signoff/iopmp --slice build/signoff/iopmp_slice \
  --out build/signoff-own/flat --setup-goal 10 --hold-goal 5
step flat-timing-bad scripts/flat_timing --top build/signoff/iopmp --slice build/signoff/iopmp_slice \
  --out build/signoff-own/flat-bad --bad

if [ $status -eq 0 ]; then
  echo "make signoff: every level and every own check passed"
else
  echo "make signoff: not signed off, see the lines above"
fi
exit $status
