#!/usr/bin/env bash
# Continuous-integration steps
# Each argument is a lane: steps, separated by spaces, that run one after another. Lanes run side by side, so two
# lanes must never build the same files; a step that others need goes first in its lane, or in a lane of its own
# before them (ci_steps.sh "prepare" "a b" "c d" runs prepare alone when it is given with --first).
set -u

log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result "$log_dir"/reruns.txt

# Run one step, with its own log
# The sign-off command writes each mutant's bench script and starts it at once, and now and then the start fails
# with "Text file busy" while another of its threads still holds the script open. That is a fault of the command,
# not of the design, so such a step is run once more in full, and the first log is kept beside the second.
run_step() {
  local step=$1
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    return 0
  fi
  if ! grep -q "Text file busy" "$log_dir/$step.log"; then
    return 1
  fi
  mv "$log_dir/$step.log" "$log_dir/$step.first.log"
  echo "ci: $step could not start a program that the sign-off command had just written (Text file busy);" \
    "running it once more (first log $log_dir/$step.first.log)"
  echo "$step" >> "$log_dir/reruns.txt"
  make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1
}

# Run the steps of one lane in order, and keep each result in a file
run_lane() {
  local step start seconds
  for step in $1; do
    echo "ci: $step ..."
    start=$(date +%s)
    if run_step "$step"; then
      seconds=$(( $(date +%s) - start ))
      echo "passed $seconds" > "$log_dir/$step.result"
      echo "ci: $step passed in $seconds s"
    else
      seconds=$(( $(date +%s) - start ))
      echo "FAILED $seconds" > "$log_dir/$step.result"
      echo "ci: $step FAILED in $seconds s (log $log_dir/$step.log)"
    fi
  done
}

begin=$(date +%s)
lanes=("$@")

# Run a first lane alone, where one is marked
if [ "${lanes[0]:-}" = "--first" ]; then
  run_lane "${lanes[1]}"
  lanes=("${lanes[@]:1}")
  first_done=1
else
  first_done=0
fi

# Run the other lanes side by side
pids=()
for index in "${!lanes[@]}"; do
  [ "$first_done" -eq 1 ] && [ "$index" -eq 0 ] && continue
  run_lane "${lanes[$index]}" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# Count the results, and show the end of each failed step's log
passed=0
failed=0
failures=()
for lane in "${lanes[@]}"; do
  for step in $lane; do
    if [ -f "$log_dir/$step.result" ] && [ "$(cut -d' ' -f1 "$log_dir/$step.result")" = passed ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$step")
      echo "ci: last lines of $log_dir/$step.log:"
      tail -n 30 "$log_dir/$step.log" 2>/dev/null || echo "ci: no log for $step"
    fi
  done
done

if [ -f "$log_dir/reruns.txt" ]; then
  echo "ci: steps run twice after the sign-off command failed to start a program: $(tr '\n' ' ' < "$log_dir/reruns.txt")"
fi
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]
