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

# the slice's sign-off runs beside the top's layout, and the top's levels check reads it afterwards
echo "== signoff-iopmp_slice: signoff run signoff/iopmp_slice.toml -j 6 ${record[*]}"
signoff run signoff/iopmp_slice.toml -j 6 "${record[@]}" > "$logs/signoff-iopmp_slice.log" 2>&1 &
slice_signoff=$!
step top make views-slice gds-top NUM_CORES=8
wait $slice_signoff
grep -h "^SIGNOFF" "$logs/signoff-iopmp_slice.log"
grep -q "^SIGNOFF PASS" "$logs/signoff-iopmp_slice.log" || status=1
if [ ! -f build/flow/iopmp/results/6_final.gds ]; then
  exit 1
fi
# release 1.1's ECO on the routed top, beside the sign-off of release 1.0's top; no second make runs meanwhile,
# since two makes would write the same stage keys at once
echo "== signoff-iopmp: signoff run signoff/iopmp.toml -j 7 ${record[*]} ($(date +%H:%M))"
signoff run signoff/iopmp.toml -j 7 "${record[@]}" > "$logs/signoff-iopmp.log" 2>&1 &
top_signoff=$!
if ! step eco make eco-gds NUM_CORES=6; then
  wait $top_signoff
  grep -h "^SIGNOFF" "$logs/signoff-iopmp.log"
  exit 1
fi
grep -h "FLW-09[6-9]" "$logs/eco.log"

# the ECO's sign-off starts as soon as its GDS exists, and the checks that read no sign-off output run beside it
echo "== signoff-iopmp_eco: signoff run signoff/iopmp_eco.toml -j 6 ${record[*]} ($(date +%H:%M))"
signoff run signoff/iopmp_eco.toml -j 6 "${record[@]}" > "$logs/signoff-iopmp_eco.log" 2>&1 &
eco_signoff=$!
step scan make scan-slice scan-top scan-eco

# the project's own checks on release 1.1's top, each with its bad input; release 1.0's top passed them in its
# own clean run, and its layout is rebuilt unchanged
step xcheck scripts/xcheck --design designs/iopmp_eco.json --work build/signoff-own/xcheck
refuse xcheck-bad scripts/xcheck --design designs/iopmp_eco.json --work build/signoff-own/xcheck-bad --bad
step cell-checks scripts/cell_checks --slice build/flow/iopmp_slice/results --top build/flow/iopmp_eco/results \
  --work build/signoff-own/cells
step cell-checks-bad scripts/cell_checks --slice build/flow/iopmp_slice/results --top build/flow/iopmp_eco/results \
  --work build/signoff-own/cells-bad --bad
step formal make formal

wait $top_signoff
echo "== signoff-iopmp ended ($(date +%H:%M))"
grep -h "^SIGNOFF" "$logs/signoff-iopmp.log"
grep -q "^SIGNOFF PASS" "$logs/signoff-iopmp.log" || status=1
wait $eco_signoff
echo "== signoff-iopmp_eco ended ($(date +%H:%M))"
grep -h "^SIGNOFF" "$logs/signoff-iopmp_eco.log"
grep -q "^SIGNOFF PASS" "$logs/signoff-iopmp_eco.log" || status=1

# flat timing reads the ECO's sign-off output
step flat-timing scripts/flat_timing --top build/signoff/iopmp_eco --slice build/signoff/iopmp_slice \
  --through u_range/page_nand/Y --out build/signoff-own/flat
step flat-timing-bad scripts/flat_timing --top build/signoff/iopmp_eco --slice build/signoff/iopmp_slice \
  --out build/signoff-own/flat-bad --bad

if [ $status -eq 0 ]; then
  echo "make signoff: every level and every own check passed"
else
  echo "make signoff: not signed off, see the lines above"
fi
exit $status
