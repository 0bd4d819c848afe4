#!/usr/bin/env bash
# Parana-TPA reset X check

set -u
cd "$(dirname "$0")/.."

build=build/bench/xcheck
mkdir -p "$build"

# Make a bad input on request, so that the check can be seen to fail:
# --no-reset never asserts the resets, --x-input leaves s_axi_arvalid unknown after release.
plusargs=()
case "${1:-}" in
  "") ;;
  --no-reset) plusargs+=(+reset_cycles=0) ;;
  --x-input) plusargs+=(+x_input) ;;
  *) echo "usage: $0 [--no-reset | --x-input]"; exit 2 ;;
esac

# Compile with the project's SRAM and clock gate models
echo "compiling tpa with Icarus"
rtl_files=(rtl/tpa_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/tpa_pkg.sv$'))
if ! iverilog -g2012 -o "$build/tpa_xcheck" -s tpa_xcheck_tb \
    "${rtl_files[@]}" tb/models/*.sv tb/tpa_xcheck_tb.sv > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/compile.log"
  echo "XCHECK FAIL: the design does not compile in Icarus"
  exit 1
fi

# Simulate in four states
echo "simulating reset and first accesses"
timeout 600 vvp -n "$build/tpa_xcheck" "${plusargs[@]}" > "$build/run.log" 2>&1
code=$?
cat "$build/run.log"
verdict=$(grep -v 'finish called' "$build/run.log" | tail -n 1)
if [ $code -ne 0 ] || [ "$verdict" != "XCHECK PASS" ]; then
  echo "XCHECK FAIL"
  exit 1
fi
echo "no control output unknown after reset"
