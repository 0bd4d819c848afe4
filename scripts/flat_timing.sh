#!/usr/bin/env bash
# Parana-TPA flat timing

set -u
cd "$(dirname "$0")/.."

build=${FLAT_BUILD:-build/flat_timing}
mkdir -p "$build"

# Take the inputs from the sign-off outputs of both levels
# Each can be pointed elsewhere through the environment.
top_out=${FLAT_TOP_OUT:-build/signoff/tpa_dual}
block_out=${FLAT_BLOCK_OUT:-build/signoff/tpa}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_out/layout/final.v}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-$block_out/layout/final.v}
top_parasitics=${FLAT_TOP_PARASITICS:-$top_out/parasitics}
block_parasitics=${FLAT_BLOCK_PARASITICS:-$block_out/parasitics}
export FLAT_REPORT_DIR=$build

# Development runs leave out the parasitics
# Until both levels are routed there is no SPEF. --development-no-spef times the
# netlists with ideal wires, and the run then ends without a verdict.
export FLAT_DEVELOPMENT_NO_SPEF=0
case "${1:-}" in
  "") ;;
  --development-no-spef) FLAT_DEVELOPMENT_NO_SPEF=1 ;;
  *) echo "usage: $0 [--development-no-spef]"; exit 2 ;;
esac

command -v sta > /dev/null || { echo "FLAT TIMING FAIL: sta is not installed"; exit 1; }
echo "top $FLAT_TOP_NETLIST, block $FLAT_BLOCK_NETLIST"

# Join both levels' parasitics for each corner
# Each level's SPEF covers its own side of a net that crosses an instance's
# edge. The joined SPEF holds each flat net whole, tied at the instance pin, and
# is written again only when an input or the joiner is newer.
failed=0
if [ "$FLAT_DEVELOPMENT_NO_SPEF" = 0 ]; then
  for corner in SS FF; do
    top_spef=$top_parasitics/$corner.spef
    block_spef=$block_parasitics/$corner.spef
    flat_spef=$build/flat_$corner.spef
    for input in "$top_spef" "$block_spef"; do
      [ -r "$input" ] || { echo "FLAT TIMING FAIL: parasitics $input are missing"; exit 1; }
    done
    if [ -s "$flat_spef" ] && [ "$flat_spef" -nt "$top_spef" ] && [ "$flat_spef" -nt "$block_spef" ] \
         && [ "$flat_spef" -nt scripts/join_spef.py ]; then
      echo "joined parasitics at $corner are up to date: $flat_spef"
      continue
    fi
    echo "joining parasitics at $corner"
    rm -f "$flat_spef"
    if ! python3 scripts/join_spef.py --top "$top_spef" --block "$block_spef" \
         --instance u_channel0 --instance u_channel1 --output "$flat_spef.part"; then
      rm -f "$flat_spef.part"
      echo "FLAT TIMING FAIL: the parasitics at $corner cannot be joined"
      exit 1
    fi
    mv "$flat_spef.part" "$flat_spef"
  done
fi

# Time each mode and corner in its own session
# The flat design has about 200,000 cells, so the sessions run one at a time.
results=()
for mode in func scan_shift; do
  for corner in SS FF; do
    export FLAT_MODE=$mode FLAT_CORNER=$corner
    export FLAT_SPEF=$build/flat_$corner.spef
    log=$build/${mode}_$corner.log
    echo "timing $mode at $corner"
    start=$SECONDS
    timeout 3600 /usr/bin/time -f "flat_timing: peak memory %M kB" \
      sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    grep -E "^flat_timing: " "$log" | grep -v "^flat_timing: mode "
    echo "$mode $corner took $((SECONDS - start)) s"
    if [ $(grep -c "^flat_timing: RESULT" "$log") -ne 4 ]; then
      echo "no slack from $mode at $corner, see $log"
      failed=$((failed + 1))
    elif [ $code -ne 0 ] && ! { [ $code -eq 3 ] && [ "$FLAT_DEVELOPMENT_NO_SPEF" = 1 ]; }; then
      failed=$((failed + 1))
    fi
    while read -r line; do
      results+=("$line")
    done < <(grep "^flat_timing: RESULT" "$log" | sed 's/^flat_timing: RESULT //')
  done
done

# Summarize
# The counts are of loaded drivers without full parasitics and of unconstrained
# endpoints, which must both be none.
if [ ${#results[@]} -gt 0 ]; then
  echo "mode corner check WNS(ps) TNS(ps)"
  printf '%s\n' "${results[@]}" | grep -E " (setup|hold) " | sed 's/ ps//g; s/ WNS / /; s/ TNS / /'
  echo "mode corner count"
  printf '%s\n' "${results[@]}" | grep -E " (unannotated|unconstrained) "
fi
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL: $failed of 4 sessions"
  exit 1
fi
if [ "$FLAT_DEVELOPMENT_NO_SPEF" = 1 ]; then
  echo "FLAT TIMING NOT JUDGED: development run without parasitics"
  exit 1
fi
echo "FLAT TIMING PASS"
