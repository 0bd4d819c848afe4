#!/usr/bin/env bash
# Parana-TPA testbench runs

set -u
cd "$(dirname "$0")/.."

build=build/bench
period_ns=1
mkdir -p "$build/logs"

tpa_runs=(
  "+test=workload"
  "+test=stalls +seed=2"
  "+test=stalls +case=saturate +ready_random +seed=12"
  "+test=back_to_back +seed=3"
  "+test=bins +seed=4"
  "+test=coef_ready +seed=5"
  "+test=core_reset +seed=6"
  "+test=axi_reset +seed=7"
  "+test=saturate +seed=8"
  "+test=errors +seed=9"
  "+test=stores +seed=10"
)
dual_runs=(
  "+test=concurrent"
  "+test=stalled +seed=11"
)

# Select runs by a pattern in their names
pattern=${1:-}

rtl_files=(rtl/tpa_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tpa_pkg.sv$') tb/models/*.sv)
flags=(--binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY)

# Build both benches
echo "building tpa_tb"
verilator "${flags[@]}" --top-module tpa_tb --Mdir "$build/tpa" -o tpa_tb \
  "${rtl_files[@]}" tb/tpa_tb_pkg.sv tb/tpa_tb_channel.sv tb/tpa_tb.sv \
  > "$build/logs/build_tpa.log" 2>&1 || { echo "FAIL build of tpa_tb, see $build/logs/build_tpa.log"; exit 1; }

echo "building tpa_dual_tb"
verilator "${flags[@]}" --top-module tpa_dual_tb --Mdir "$build/tpa_dual" -o tpa_dual_tb \
  "${rtl_files[@]}" tb/tpa_tb_pkg.sv tb/tpa_tb_channel.sv tb/tpa_dual_tb.sv \
  > "$build/logs/build_tpa_dual.log" 2>&1 || { echo "FAIL build of tpa_dual_tb, see $build/logs/build_tpa_dual.log"; exit 1; }

failures=0
total_start=$(date +%s.%N)

# Run one entry and judge its last line
run() {
  local binary=$1
  local plusargs=$2
  local name
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ -n "$pattern" ] && [[ "$binary $name" != *"$pattern"* ]]; then
    return
  fi
  local log="$build/logs/$(basename "$binary").$name.log"
  local start
  start=$(date +%s.%N)
  timeout 300 "$binary" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  local code=$?
  local seconds
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's own report follows \$finish, so its lines are skipped
  if [ $code -eq 0 ] && [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    printf "PASS %-8s %-32s %6.1f s\n" "$(basename "$binary")" "$name" "$seconds"
  else
    printf "FAIL %-8s %-32s %6.1f s  %s\n" "$(basename "$binary")" "$name" "$seconds" "$log"
    grep -m 1 -e "ERROR" -e "%Error" "$log" | sed 's/^/     /'
    failures=$((failures + 1))
  fi
}

for plusargs in "${tpa_runs[@]}"; do
  run "$build/tpa/tpa_tb" "$plusargs"
done
for plusargs in "${dual_runs[@]}"; do
  run "$build/tpa_dual/tpa_dual_tb" "$plusargs"
done

printf "total %.1f s, %d failing\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failures"
[ "$failures" -eq 0 ]
