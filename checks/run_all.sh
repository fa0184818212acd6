#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# ENVIRONMENT
export TMPDIR=/tmp
mkdir -p build/ci

# STEPS
# Each step is a make target. The function checks share nothing with the layout flow, so they run in a
# lane of their own beside it. The last steps read both lanes' results and run once both have ended. A step
# that fails is reported and the rest still run, so one landing shows every failure. A failing step that
# signoff/pending lists under its own name is reported as OPEN; any other failure fails the script. Both
# levels are built to GDS here, and equivalence and scan shift are checked on the routed netlists.
function_steps=(
  function-slice
  function-top
  model-throughput
  check-xprop
  check-xprop-bad
  flow-gate-bad
  bench-old-refcount
  bench-before-mends
  bench-mutants
)
layout_steps=(
  flow-slice
  early-slice
  check-floorplan-slice
  check-floorplan-bad
  flow-figures-bad
  check-scan-slice
  check-scan-bad
  equiv-slice
  equiv-bad
  flow-top
  early-top
  check-floorplan-top
  check-scan-top
  flat-timing
  flat-timing-bad
  equiv-top
)
final_steps=(
  targets
  targets-bad
  flow-gate
)

run_lane() {
  local lane=$1
  shift
  for command in "$@"; do
    local start result step
    step=${command%% *}
    start=$(date +%s)
    if make --no-print-directory $command > "build/ci/$step.log" 2>&1; then
      result=PASS
    elif grep -q "^$step " signoff/pending; then
      result=OPEN
    else
      result=FAIL
    fi
    printf '%-24s %s  %5d s\n' "$step" "$result" $(( $(date +%s) - start )) >> "build/ci/$lane.results"
    if [ "$result" != PASS ]; then
      tail -n 25 "build/ci/$step.log" | sed 's/^/    /' >> "build/ci/$lane.results"
    fi
  done
}

rm -f build/ci/*.results
run_lane function "${function_steps[@]}" &
run_lane layout "${layout_steps[@]}"
wait
run_lane final "${final_steps[@]}"

# SUMMARY
results="build/ci/function.results build/ci/layout.results build/ci/final.results"
cat $results
count() {
  cat $results | grep -c "^[a-z][a-z-]* \+$1 "
}
passed=$(count PASS)
open=$(count OPEN)
failed=$(count FAIL)
echo "open steps, listed in signoff/pending: $open"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ $(( passed + open )) -eq $(( ${#function_steps[@]} + ${#layout_steps[@]} + ${#final_steps[@]} )) ]
