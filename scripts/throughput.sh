#!/usr/bin/env bash
# Unstalled adaptation cycles by tap count

set -u
cd "$(dirname "$0")/.."

build=${THROUGHPUT_BUILD:-build/throughput}
taps_list=${THROUGHPUT_TAPS:-12 16 18}
limit=24000
bound=${THROUGHPUT_BOUND:-$limit}
period_ns=1

# Refuse a bound looser than the specification's
if ! [[ "$bound" =~ ^[0-9]+$ ]] || [ "$bound" -gt "$limit" ]; then
  echo "FAIL: bound '$bound' is not a cycle count at or under $limit"
  exit 1
fi

rtl_files=($(ls rtl/*.sv | grep -v '^rtl/tpa_pkg.sv$') tb/models/*.sv)
bench_files=(tb/tpa_tb_pkg.sv tb/tpa_tb_channel.sv tb/tpa_tb.sv)
flags=(--binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY)

# Build and run the workload at one tap count, and take its figure
# TAPS is a localparam of tpa_pkg, which no -G option reaches, so a copy of the package with
# the new count is given to Verilator in place of rtl/tpa_pkg.sv.
measure() {
  local taps=$1
  local folder=$build/taps$taps
  if ! [[ "$taps" =~ ^[0-9]+$ ]]; then
    echo "tap count '$taps' is not a number"
    return 1
  fi
  rm -rf "$folder"
  mkdir -p "$folder"

  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" rtl/tpa_pkg.sv > "$folder/tpa_pkg.sv"
  if ! grep -q "localparam int TAPS = $taps;" "$folder/tpa_pkg.sv"; then
    echo "could not set TAPS to $taps"
    return 1
  fi

  # Generate the expected coefficients for this tap count
  echo "TAPS $taps: generating cases"
  if ! python3 model/gen_cases.py --taps "$taps" --out "$folder/cases" > "$folder/cases.log" 2>&1; then
    echo "case generation failed, see $folder/cases.log"
    return 1
  fi

  echo "TAPS $taps: building tpa_tb"
  if ! verilator "${flags[@]}" --top-module tpa_tb --Mdir "$folder/obj" -o tpa_tb \
      "$folder/tpa_pkg.sv" "${rtl_files[@]}" "${bench_files[@]}" > "$folder/build.log" 2>&1; then
    echo "build failed, see $folder/build.log"
    return 1
  fi

  echo "TAPS $taps: running the workload"
  local log=$folder/workload.log
  timeout 300 "$folder/obj/tpa_tb" +test=workload "+cases=$folder/cases" "+period_ns=$period_ns" > "$log" 2>&1
  local code=$?

  # Accept only a passing run of this tap count with one figure
  # Verilator's own report follows $finish, so its lines are skipped.
  if [ $code -ne 0 ] || [ "$(grep -v "^- " "$log" | tail -n 1)" != "BENCH PASS" ] \
      || grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    echo "workload run failed, see $log"
    return 1
  fi
  if ! grep -q "^workload: clk period .*, TAPS $taps\$" "$log"; then
    echo "the bench did not report TAPS $taps, see $log"
    return 1
  fi
  local figures
  figures=$(grep "^FIGURE adapt_cycles " "$log" | awk '{print $3}')
  if [ "$(echo "$figures" | wc -w)" -ne 1 ] || ! [[ "$figures" =~ ^[0-9]+$ ]]; then
    echo "no single adapt_cycles figure in $log"
    return 1
  fi
  cycles=$figures
}

failures=0
count=0

# Judge each tap count against the bound
for taps in $taps_list; do
  count=$((count + 1))
  if ! measure "$taps"; then
    printf "FAIL TAPS %2d       - cycles, bound %d, no figure\n" "$taps" "$bound"
    failures=$((failures + 1))
  elif [ "$cycles" -gt "$bound" ]; then
    printf "FAIL TAPS %2d %7d cycles, bound %d\n" "$taps" "$cycles" "$bound"
    failures=$((failures + 1))
  else
    printf "PASS TAPS %2d %7d cycles, bound %d\n" "$taps" "$cycles" "$bound"
  fi
done

if [ "$count" -eq 0 ]; then
  echo "FAIL: no tap count given"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures of $count tap counts over the bound or without a figure"
  exit 1
fi
echo "PASS: every tap count within $bound cycles"
