#!/bin/sh
# Solver unit benches
# Usage: run.sh [BUILD_DIR] [PACKAGE]

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/solver}
PACKAGE=${2:-$ROOT/rtl/tpa_pkg.sv}
HERE=$ROOT/tests/unit/solver
TAPS=$(sed -n 's/.*localparam int TAPS = \([0-9]*\);.*/\1/p' "$PACKAGE")
SOLVER_RTL="$ROOT/rtl/tpa_solver.sv $ROOT/rtl/tpa_solver_control.sv $ROOT/rtl/tpa_solver_fma.sv $ROOT/rtl/tpa_solver_int2fp.sv $ROOT/rtl/tpa_solver_quantizer.sv $ROOT/rtl/tpa_solver_seed.sv $ROOT/rtl/tpa_solver_rsqrt_table.sv"

if [ -z "$TAPS" ]; then
  echo "FAIL no TAPS in $PACKAGE"
  exit 1
fi
mkdir -p "$BUILD"

# check the generated table is current
echo "run: seed table"
python3 "$ROOT/scripts/gen_rsqrt_table.py" "$BUILD/tpa_solver_rsqrt_table.sv"
if ! cmp -s "$BUILD/tpa_solver_rsqrt_table.sv" "$ROOT/rtl/tpa_solver_rsqrt_table.sv"; then
  echo "FAIL rtl/tpa_solver_rsqrt_table.sv differs from its generator"
  exit 1
fi

# lint
echo "run: lint"
verilator --lint-only -Wall "$HERE/lint.vlt" "$PACKAGE" $SOLVER_RTL "$ROOT/rtl/tpa_store_ram.sv" --top-module tpa_solver

# datapath bench
echo "run: datapath vectors"
python3 "$HERE/gen_datapath_vectors.py" "$BUILD/datapath.hex"
echo "run: datapath bench build"
verilator --binary --timing -j 2 -Wno-fatal -Mdir "$BUILD/datapath" --top-module tb_solver_datapath -o tb \
  "$ROOT/rtl/tpa_solver_fma.sv" "$ROOT/rtl/tpa_solver_int2fp.sv" "$ROOT/rtl/tpa_solver_quantizer.sv" \
  "$ROOT/rtl/tpa_solver_seed.sv" "$ROOT/rtl/tpa_solver_rsqrt_table.sv" "$HERE/tb_solver_datapath.sv" > "$BUILD/datapath_build.log" 2>&1
"$BUILD/datapath/tb" +vectors="$BUILD/datapath.hex" | tee "$BUILD/datapath.log"
grep -q "^PASS" "$BUILD/datapath.log"

# whole solver bench
echo "run: solver vectors for TAPS=$TAPS"
python3 "$HERE/gen_solver_vectors.py" "$BUILD/vectors" --taps "$TAPS"
echo "run: solver bench build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Mdir "$BUILD/whole" --top-module tb_solver -o tb \
  "$PACKAGE" $SOLVER_RTL "$ROOT/rtl/tpa_store_ram.sv" "$ROOT/tb/models/fakeram7_256x32.sv" "$HERE/tb_solver.sv" > "$BUILD/whole_build.log" 2>&1
failures=0
for name in $(cat "$BUILD/vectors/cases.txt"); do
  for ready in 100 70 20; do
    echo "run: $name, coefficient ready $ready%"
    if ! "$BUILD/whole/tb" +vector="$BUILD/vectors/$name.vec" +ready=$ready > "$BUILD/$name.$ready.log" 2>&1; then
      failures=$((failures + 1))
    fi
    grep -E "cycles|MISMATCH|PASS|FAIL" "$BUILD/$name.$ready.log" || failures=$((failures + 1))
    grep -q "^PASS" "$BUILD/$name.$ready.log" || failures=$((failures + 1))
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL solver unit benches, $failures failed runs"
  exit 1
fi
echo "PASS solver unit benches"
