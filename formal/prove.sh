#!/bin/bash
# usage: formal/prove.sh OUT_DIR
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
rtl=$root/rtl
formal=$root/formal

# prove NAME TOP ENGINE DEPTH CUT SOURCES...
prove() {
  local name=$1 top=$2 engine=$3 depth=$4 cut=$5
  shift 5
  local dir=$out/$name
  rm -rf "$dir"
  mkdir -p "$dir"

  yosys -q -l "$dir/prep.log" -p "read_slang --top $top $*; hierarchy -top $top; proc; flatten; $cut opt_clean -purge; memory_map; opt_clean -purge; write_json $dir/pre.json"
  python3 "$formal/ungate.py" clk "$dir/pre.json" "$dir/post.json"

  local witness=""
  if [[ $engine == abc* ]]; then
    witness="aigsmt z3"
  fi

  cat > "$dir/$name.sby" <<EOF
[options]
mode prove
depth $depth
$witness

[engines]
$engine

[script]
read_json post.json
prep -top $top
async2sync
setundef -undriven -anyseq
check -assert

[files]
$dir/post.json
EOF
  sby -f "$dir/$name.sby"
}

# mutant copy of the slice
mutant=$out/slice_mutant
rm -rf "$mutant"
mkdir -p "$mutant"
cp "$rtl/iopmp_slice.sv" "$rtl/iopmp_stage.sv" "$rtl/iopmp_slot.sv" "$mutant/"
patch -s -d "$mutant" -p1 < "$formal/slice_mutant.patch"

slice_sources="$rtl/iopmp_pkg.sv $rtl/iopmp_clock_gate.sv $rtl/iopmp_sram.sv $rtl/iopmp_lane.sv $rtl/iopmp_slot.sv
  $rtl/iopmp_stage.sv $rtl/iopmp_slice.sv $mutant/iopmp_slot.sv $mutant/iopmp_stage.sv $mutant/iopmp_slice.sv
  $formal/fakeram7_64x256.sv $formal/asap7_icg_cell.sv"

# slice, in three layers
# pdr takes the results layer, because z3's induction did not finish on the lane compares
prove slice_control iopmp_slice_miter "smtbmc z3" 3 "" -G PROVE=1 $slice_sources "$formal/iopmp_slice_miter.sv"
prove slice_entries iopmp_slice_miter "smtbmc z3" 3 "" -G PROVE=2 $slice_sources "$formal/iopmp_slice_miter.sv"
prove slice_results iopmp_slice_miter "abc pdr" 3 "" -G PROVE=3 $slice_sources "$formal/iopmp_slice_miter.sv"

# merge
prove merge iopmp_merge_miter "smtbmc z3" 2 "" \
  "$rtl/iopmp_pkg.sv" "$rtl/iopmp_clock_gate.sv" "$rtl/iopmp_merge.sv" "$formal/asap7_icg_cell.sv" "$formal/iopmp_merge_miter.sv"

# spine rules on the whole top, with the ring node's outputs into the main clock cut free
top_sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/designs/iopmp.json'))['files']))" "$root")
prove spine iopmp_spine_check "abc pdr" 20 "cutpoint w:dut.request_toggle w:dut.request_write w:dut.request_addr w:dut.request_data;" \
  $top_sources "$formal/fakeram7_64x256.sv" "$formal/asap7_icg_cell.sv" "$formal/iopmp_spine_check.sv"

# mutant copy of the slice with stage 3's sram also read on idle slots
mutant96=$out/slice_mutant96
rm -rf "$mutant96"
mkdir -p "$mutant96"
cp "$rtl/iopmp_slice.sv" "$rtl/iopmp_stage.sv" "$mutant96/"
patch -s -d "$mutant96" -p1 < "$formal/slice_mutant96.patch"

slice96_sources="$rtl/iopmp_pkg.sv $rtl/iopmp_clock_gate.sv $rtl/iopmp_sram.sv $rtl/iopmp_lane.sv $rtl/iopmp_slot.sv
  $rtl/iopmp_stage.sv $rtl/iopmp_slice.sv $mutant96/iopmp_stage.sv $mutant96/iopmp_slice.sv
  $formal/fakeram7_64x256.sv $formal/asap7_icg_cell.sv"

# slice against mutant 96, in the same three layers
# z3 took 10 to 12 minutes on the results layer, where pdr takes one
prove slice96_control iopmp_slice_miter96 "smtbmc z3" 3 "" -G PROVE=1 $slice96_sources "$formal/iopmp_slice_miter96.sv"
prove slice96_entries iopmp_slice_miter96 "smtbmc z3" 3 "" -G PROVE=2 $slice96_sources "$formal/iopmp_slice_miter96.sv"
prove slice96_results iopmp_slice_miter96 "abc pdr" 3 "" -G PROVE=3 $slice96_sources "$formal/iopmp_slice_miter96.sv"
