#!/usr/bin/env bash
# Continuous-integration steps
set -u

passed=0
failed=0
failures=()
log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"

for step in "$@"; do
  echo "ci: $step ..."
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "ci: $step FAILED in $(( $(date +%s) - start )) s; last lines of $log_dir/$step.log:"
    tail -n 30 "$log_dir/$step.log"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
