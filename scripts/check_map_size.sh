#!/usr/bin/env bash
# Store map size at the tap limits

set -u
cd "$(dirname "$0")/.."

build=build/map_size
rtl_files=$(ls rtl/*.sv | grep -v '^rtl/tpa_pkg.sv$')

# Elaborate the block with a given tap count
elaborate() {
  local taps=$1
  local folder=$build/taps$taps
  mkdir -p "$folder"
  sed "s/localparam int TAPS = [0-9]*;/localparam int TAPS = $taps;/" rtl/tpa_pkg.sv > "$folder/tpa_pkg.sv"
  grep -q "localparam int TAPS = $taps;" "$folder/tpa_pkg.sv" || { echo "FAIL: could not set TAPS to $taps"; exit 1; }
  verilator --lint-only -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style --top-module tpa \
    "$folder/tpa_pkg.sv" $rtl_files tb/models/*.sv > "$folder/elaborate.log" 2>&1
}

# Accept both limits of the specification
for taps in 12 18; do
  echo "elaborating tpa at TAPS $taps"
  if ! elaborate "$taps"; then
    cat "$build/taps$taps/elaborate.log"
    echo "FAIL: TAPS $taps does not elaborate"
    exit 1
  fi
done

# Expect the map check to stop a tap count whose map overflows the store
echo "elaborating tpa at TAPS 20, which must fail"
if elaborate 20; then
  echo "FAIL: TAPS 20 elaborated, so the store map check is missing"
  exit 1
fi
if ! grep -q "store map needs" "$build/taps20/elaborate.log"; then
  cat "$build/taps20/elaborate.log"
  echo "FAIL: TAPS 20 failed for another reason than the store map"
  exit 1
fi
echo "PASS: the store map fits at TAPS 12 and 18 and the check stops TAPS 20"
