#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_steps.sh  --  run the CI steps and count the results
# ------------------------------------------------------------------------------
# Each argument is a step, or several steps joined by '+', which then run side
# by side. Groups run one after another.
set -uo pipefail

log_dir="${BUILD:-build}/ci"
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

for group in "$@"; do
  start=$(date +%s)
  IFS='+' read -r -a steps <<< "$group"
  pids=()
  for step in "${steps[@]}"; do
    echo "== $step"
    make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!steps[@]}"; do
    step=${steps[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      result=pass
    else
      failed=$((failed + 1))
      failed_steps+=("$step")
      result=FAIL
      tail -n 40 "$log_dir/$step.log"
    fi
    echo "   $step: $result after $(( $(date +%s) - start )) s (log $log_dir/$step.log)"
  done
done

if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
