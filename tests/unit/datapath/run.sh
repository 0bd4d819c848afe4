#!/bin/sh
# Lag array and error unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
work=${BUILD_DIR:-$root/build/datapath/unit}
mkdir -p "$work"

sources="$root/rtl/tpa_pkg.sv
$root/rtl/tpa_clock_gate.sv
$root/rtl/tpa_lag_array_accumulate.sv
$root/rtl/tpa_lag_array_multiplier.sv
$root/rtl/tpa_lag_array_cell.sv
$root/rtl/tpa_lag_array_correlator.sv
$root/rtl/tpa_lag_array.sv
$root/rtl/tpa_error_unit_error.sv
$root/rtl/tpa_error_unit_accumulate.sv
$root/rtl/tpa_error_unit_bin.sv
$root/rtl/tpa_error_unit.sv"

# Lint both units
for top in tpa_lag_array tpa_error_unit; do
  echo "linting $top"
  verilator --lint-only -Wall --top-module $top "$here/lint.vlt" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv" $sources > "$work/lint_$top.log" 2>&1 || {
    cat "$work/lint_$top.log"
    echo "FAIL lint of $top"
    exit 1
  }
done

# Check the saturating accumulate near its limits
echo "building the accumulate bench"
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  --top-module tpa_accumulate_bench -Mdir "$work/accumulate" -o bench \
  "$root/rtl/tpa_lag_array_accumulate.sv" \
  "$root/rtl/tpa_error_unit_accumulate.sv" \
  "$here/tpa_accumulate_bench.sv" > "$work/accumulate.log" 2>&1 || {
  cat "$work/accumulate.log"
  echo "FAIL accumulate bench: build"
  exit 1
}
"$work/accumulate/bench"

# Write the sectors and their expected sums
echo "writing cases with the model"
python3 "$here/make_cases.py" "$work/cases"

echo "building the datapath bench"
verilator --binary --timing --timescale 1ns/1ps -j 2 \
  --x-assign unique --x-initial unique \
  --top-module tpa_datapath_bench -Mdir "$work/datapath" -o bench \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" $sources \
  "$here/tpa_datapath_bench.sv" > "$work/datapath.log" 2>&1 || {
  cat "$work/datapath.log"
  echo "FAIL datapath bench: build"
  exit 1
}

# Run every case unstalled, lightly and heavily stalled
failures=0
runs=0
seed=1
for name in $(cat "$work/cases/cases.txt"); do
  for mix in "0 0" "10 0" "40 5"; do
    set -- $mix
    runs=$((runs + 1))
    seed=$((seed + 1))
    echo "case $name: stall $1%, gap $2%, seed $seed"
    if ! "$work/datapath/bench" +verilator+rand+reset+2 +verilator+seed+$seed \
        +case="$work/cases/$name" +stall=$1 +gap=$2 +seed=$seed > "$work/run_${name}_$1.log" 2>&1; then
      failures=$((failures + 1))
    fi
    grep -E "^(PASS|FAIL)|Fatal" "$work/run_${name}_$1.log" || {
      echo "FAIL case $name: no result line"
      failures=$((failures + 1))
    }
  done
done

if [ $failures -ne 0 ]; then
  echo "FAIL datapath: $failures of $runs runs failed"
  exit 1
fi
echo "PASS datapath: $runs runs"
