#!/usr/bin/env bash
# Parana-TPA sign-off steps

set -u
cd "$(dirname "$0")/.."

make_command=${MAKE:-make}
times_file=build/signoff_times.txt
log_dir=build/signoff_steps
mkdir -p "$log_dir"

# Steps, in the order they start when several are ready
steps=(block-gds block-views signoff-block top-gds slvt-share outline scan-flush xcheck
  clock-block-slow clock-block-fast signoff-top clock-top-slow clock-top-fast ir-drop-sum
  flat-timing view-arcs)

# What each step reads from the others
# A step runs only when every step that it needs has passed, because a failed layout
# step leaves no database or a stale one. A step that comes after another waits for
# it to end, whether it passed or failed, because signoff writes its report and
# parasitics with any verdict. It is not run when that step was not run.
declare -A needs=(
  [block-views]=block-gds [signoff-block]=block-gds [top-gds]=block-views
  [slvt-share]=block-gds [outline]=block-gds [scan-flush]=block-gds
  [clock-block-slow]=block-gds [clock-block-fast]=block-gds
  [signoff-top]=top-gds [clock-top-slow]="top-gds block-views" [clock-top-fast]="top-gds block-views"
  [view-arcs]=block-views
)
declare -A after=(
  [xcheck]=block-gds
  [clock-block-slow]=signoff-block [clock-block-fast]=signoff-block
  [signoff-top]=signoff-block
  [clock-top-slow]=signoff-top [clock-top-fast]=signoff-top
  [ir-drop-sum]="signoff-block signoff-top"
  [flat-timing]="signoff-block signoff-top"
  [view-arcs]="signoff-block signoff-top flat-timing"
)

# Run the short checks one at a time
# Most open a whole level on two threads, and none is on the longest chain, so
# they take turns beside the layout and signoff. The four-state check reads only
# the RTL, and waits for the block's layout only to keep off its router.
declare -A lane=(
  [slvt-share]=checks [outline]=checks [scan-flush]=checks [xcheck]=checks
  [clock-block-slow]=checks [clock-block-fast]=checks
  [clock-top-slow]=checks [clock-top-fast]=checks [ir-drop-sum]=checks
)

declare -A state start end reason step_of
for step in "${steps[@]}"; do
  state[$step]=waiting
done
run_start=$(date +%s)

utc() { date -u -d "@$1" '+%F %T'; }

# Write the times file
# It is written again whenever a step starts or ends, so that it holds the times so
# far if the run is stopped.
write_times() {
  local step run_line
  run_line="started $(utc $run_start) UTC"
  [ -n "${run_end:-}" ] && run_line+=", ended $(utc $run_end) UTC, $((run_end - run_start)) s"
  {
    echo "# Steps of make signoff: start and end (UTC), seconds and result of each"
    echo "# Run $run_line"
    printf '%-17s %-19s  %-19s  %7s  %s\n' step start end seconds result
    for step in "${steps[@]}"; do
      printf '%-17s %-19s  %-19s  %7s  %s\n' "$step" \
        "$([ -n "${start[$step]:-}" ] && utc ${start[$step]} || echo -)" \
        "$([ -n "${end[$step]:-}" ] && utc ${end[$step]} || echo -)" \
        "$([ -n "${end[$step]:-}" ] && echo $((end[$step] - start[$step])) || echo -)" \
        "${state[$step]}${reason[$step]:+ (${reason[$step]})}"
    done
  } > "$times_file.part"
  mv "$times_file.part" "$times_file"
}

# Mark a step that can never run
skip() {
  state[$1]="not run"
  reason[$1]=$2
  echo "signoff: $(date -u +%T) $1 not run, $2"
}

# Decide whether a waiting step can start now
# The steps are listed after every step that they wait for, so one pass over the
# list settles each.
ready() {
  local step=$1 other running
  for other in ${needs[$step]:-}; do
    case ${state[$other]} in
      passed) ;;
      failed|"not run") skip "$step" "$other ${state[$other]}"; return 1 ;;
      *) return 1 ;;
    esac
  done
  for other in ${after[$step]:-}; do
    case ${state[$other]} in
      passed|failed) ;;
      "not run") skip "$step" "$other not run"; return 1 ;;
      *) return 1 ;;
    esac
  done
  if [ -n "${lane[$step]:-}" ]; then
    for running in "${step_of[@]}"; do
      [ "${lane[$running]:-}" = "${lane[$step]}" ] && return 1
    done
  fi
  return 0
}

# Start a step in a session of its own
# The step's make runs at one job, as the target does from the shell, so that
# make -j signoff adds nothing to the threads that each stage sets. Under -j each
# step's log then opens with make's warning that -j1 resets the jobserver.
launch() {
  local step=$1
  start[$step]=$(date +%s)
  state[$step]=running
  echo "signoff: $(date -u +%T) start $step, log $log_dir/$step.log"
  setsid $make_command -j 1 --no-print-directory "$step" < /dev/null > "$log_dir/$step.log" 2>&1 &
  step_of[$!]=$step
}

# Stop every running step on an interrupt
stop() {
  local pid
  trap - INT TERM
  echo "signoff: stopping ${step_of[*]}"
  for pid in "${!step_of[@]}"; do
    kill -TERM -- -$pid 2> /dev/null
  done
  wait
  for pid in "${!step_of[@]}"; do
    state[${step_of[$pid]}]=stopped
  done
  run_end=$(date +%s)
  write_times
  exit 130
}
trap stop INT TERM

# Start what is ready, then wait for any step to end
while :; do
  for step in "${steps[@]}"; do
    if [ "${state[$step]}" = waiting ] && ready "$step"; then
      launch "$step"
    fi
  done
  write_times
  [ ${#step_of[@]} -eq 0 ] && break
  wait -n -p finished
  code=$?
  step=${step_of[$finished]}
  unset "step_of[$finished]"
  end[$step]=$(date +%s)
  seconds=$((end[$step] - start[$step]))
  if [ $code -eq 0 ]; then
    state[$step]=passed
    echo "signoff: $(date -u +%T) $step passed in $seconds s"
  else
    state[$step]=failed
    echo "signoff: $(date -u +%T) $step failed in $seconds s, the end of $log_dir/$step.log:"
    tail -n 10 "$log_dir/$step.log" | sed 's/^/  /'
  fi
done

# Report
run_end=$(date +%s)
write_times
cat "$times_file"
failed=() skipped=()
for step in "${steps[@]}"; do
  case ${state[$step]} in
    failed) failed+=("$step") ;;
    "not run") skipped+=("$step") ;;
  esac
done
if [ ${#failed[@]} -gt 0 ]; then
  echo "signoff: failed steps: ${failed[*]}"
  [ ${#skipped[@]} -gt 0 ] && echo "signoff: not run: ${skipped[*]}"
  exit 1
fi
echo "signoff: every step passed"
