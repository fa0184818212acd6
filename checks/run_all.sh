#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# ENVIRONMENT
export TMPDIR=/tmp
mkdir -p build/ci

# STEPS
# Each step is a make target. The function checks share nothing with the layout flow, so they run in a
# lane of their own beside it. A step that fails is reported and the rest still run, so one landing shows
# every failure; the script fails if any step failed.
function_steps=(
  function-slice
  function-top
  model-throughput
  check-xprop
  check-xprop-bad
  flow-gate-bad
)
layout_steps=(
  flow-slice
  early-slice
  check-floorplan-slice
  check-floorplan-bad
  check-scan-slice
  check-scan-bad
  equiv-slice
  equiv-bad
  flow-top
  early-top
  check-floorplan-top
  check-scan-top
  equiv-top
  flow-gate
)

run_lane() {
  local lane=$1
  shift
  for step in "$@"; do
    local start result
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
      result=PASS
    else
      result=FAIL
    fi
    printf '%-24s %s  %5d s\n' "$step" "$result" $(( $(date +%s) - start )) >> "build/ci/$lane.results"
    if [ "$result" = FAIL ]; then
      tail -n 25 "build/ci/$step.log" | sed 's/^/    /' >> "build/ci/$lane.results"
    fi
  done
}

rm -f build/ci/*.results
run_lane function "${function_steps[@]}" &
run_lane layout "${layout_steps[@]}"
wait

# SUMMARY
cat build/ci/function.results build/ci/layout.results
passed=$(grep -c '^[a-z-]* *PASS ' build/ci/function.results build/ci/layout.results | awk -F: '{sum += $2} END {print sum}')
failed=$(grep -c '^[a-z-]* *FAIL ' build/ci/function.results build/ci/layout.results | awk -F: '{sum += $2} END {print sum}')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq $(( ${#function_steps[@]} + ${#layout_steps[@]} )) ]
