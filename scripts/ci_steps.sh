#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# ci_steps.sh  --  run the CI steps and count the results
# ------------------------------------------------------------------------------
set -uo pipefail

log_dir="${BUILD:-build}/ci"
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

for step in "$@"; do
  start=$(date +%s)
  echo "== $step"
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    passed=$((passed + 1))
    result=pass
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    result=FAIL
    tail -n 40 "$log_dir/$step.log"
  fi
  echo "   $result after $(( $(date +%s) - start )) s (log $log_dir/$step.log)"
done

if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
