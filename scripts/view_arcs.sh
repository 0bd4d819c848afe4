#!/usr/bin/env bash
# Judge the block's timing views against flat timing at the instances' edges
# Needs the sign-off runs of both levels, the block's views and the joined SPEFs of
# scripts/flat_timing.sh. At SS and FF, the top is timed in mode func once flat,
# once on the setup views and once on the hold views, and
# scripts/compare_view_arcs.py sets the slack through each net at an instance's
# edge side by side: setup from the setup views, hold from the hold views.
#
#   scripts/view_arcs.sh                  the views in build/flow/base/views
#   scripts/view_arcs.sh --views DIR      the views in DIR
#   scripts/view_arcs.sh --single DIR     one view a corner (DIR/tpa_slow.lib, tpa_fast.lib)
#                                         for both checks, as the views were before
#                                         the split, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

# Allow 1 ps of optimism
# The views are tables that the timer interpolates between slew and load points, as
# it does the kit's own cells, so a net's slack on the views can stray a little from
# the flat figure either way. 1 ps allows for that and for nothing larger.
tolerance=1.0

views=build/flow/base/views
single=0
case "${1:-}" in
  "") ;;
  --views) views=${2:?usage: $0 [--views DIR | --single DIR]} ;;
  --single) views=${2:?usage: $0 [--views DIR | --single DIR]}; single=1 ;;
  *) echo "usage: $0 [--views DIR | --single DIR]"; exit 2 ;;
esac

build=${VIEW_ARCS_BUILD:-build/view_arcs}
top_out=${FLAT_TOP_OUT:-build/signoff/tpa_dual}
block_out=${FLAT_BLOCK_OUT:-build/signoff/tpa}
flat_dir=${FLAT_BUILD:-build/flat_timing}
mkdir -p "$build"
fail() { echo "VIEW ARCS FAIL: $*"; exit 1; }
command -v sta > /dev/null || fail "sta is not installed"
export FLAT_MODE=func
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top_out/layout/final.v}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-$block_out/layout/final.v}
export FLAT_REPORT_DIR=$build
export FLAT_DEVELOPMENT_NO_SPEF=0
top_parasitics=${FLAT_TOP_PARASITICS:-$top_out/parasitics}
echo "view_arcs: views in $views$([ $single = 1 ] && echo ', one view a corner for both checks'), tolerance $tolerance ps"

failed=0
for corner in SS FF; do
  name=$([ $corner = SS ] && echo slow || echo fast)
  if [ $single = 1 ]; then
    setup_lib=$views/tpa_$name.lib
    hold_lib=$views/tpa_$name.lib
  else
    setup_lib=$views/tpa_${name}_setup.lib
    hold_lib=$views/tpa_${name}_hold.lib
  fi
  top_spef=$top_parasitics/$corner.spef
  flat_spef=$flat_dir/flat_$corner.spef
  for input in "$setup_lib" "$hold_lib" "$top_spef" "$flat_spef" "$FLAT_TOP_NETLIST" "$FLAT_BLOCK_NETLIST"; do
    [ -r "$input" ] || fail "$input is missing"
  done

  # Time the top flat, then on each view with the flat session's port budgets
  echo "view_arcs: $corner flat on $flat_spef"
  FLAT_CORNER=$corner FLAT_SPEF=$flat_spef VIEW_ARCS_SIDE=flat VIEW_ARCS_OUT=$build/flat_$corner.txt \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/view_arcs.tcl > $build/flat_$corner.log 2>&1 \
    || fail "the flat session at $corner stopped, see $build/flat_$corner.log"
  grep -q "^view_arcs: flat" $build/flat_$corner.log || fail "no result in $build/flat_$corner.log"
  budgets=$build/func_$corner.timed.sdc
  [ -s $budgets ] || fail "the flat session at $corner wrote no $budgets"
  for check in setup hold; do
    lib=$([ $check = setup ] && echo "$setup_lib" || echo "$hold_lib")
    echo "view_arcs: $corner top on $lib"
    FLAT_CORNER=$corner VIEW_ARCS_SIDE=views VIEW_ARCS_LIB=$lib VIEW_ARCS_TOP_SPEF=$top_spef \
      VIEW_ARCS_BUDGETS=$budgets VIEW_ARCS_OUT=$build/${check}_views_$corner.txt \
      timeout 1800 sta -no_init -no_splash -threads 2 -exit scripts/view_arcs.tcl > $build/${check}_views_$corner.log 2>&1 \
      || fail "the $check views session at $corner stopped, see $build/${check}_views_$corner.log"
    grep -q "^view_arcs: views" $build/${check}_views_$corner.log || fail "no result in $build/${check}_views_$corner.log"
  done

  # Compare, and go on to the next corner whatever the verdict
  python3 scripts/compare_view_arcs.py --tolerance $tolerance $build/setup_views_$corner.txt \
    $build/hold_views_$corner.txt $build/flat_$corner.txt $corner || failed=$((failed + 1))
done
[ $failed = 0 ] || fail "the views are optimistic at $failed of 2 corners"
echo "VIEW ARCS PASS"
