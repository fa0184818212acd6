#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# ENVIRONMENT
export TMPDIR=/tmp
mkdir -p build/ci

# STEPS
# Each step is a make target. A step that fails is reported and the rest still run, so one landing shows
# every failure; the script fails if any step failed.
steps=(
  function-slice
  function-top
  model-throughput
  check-xprop
  check-xprop-bad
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
  flow-gate-bad
)

passed=0
failed=0
failed_steps=()
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    result=FAIL
  fi
  printf '%-24s %s  %5d s\n' "$step" "$result" $(( $(date +%s) - start ))
  if [ "$result" = FAIL ]; then
    tail -n 25 "build/ci/$step.log" | sed 's/^/    /'
  fi
done

echo "failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
