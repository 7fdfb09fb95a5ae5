#!/usr/bin/env bash
# Continuous-integration steps, each a make target, with a count at the end.
#
# A step that fails is open, not failed, only when signoff/pending lists its name as a key of its
# own (a key without a colon); the row's reason is printed. Any other failure fails the run.
set -u
cd "$(dirname "$0")/.."

steps=(model-test check-cases check-compare-pins bench-ci four-state bench-four-state four-state-metal synth place check-floorplan early equivalence scan-sim bench-fast fast-place equivalence-fast-place
  bench-lite lite-place equivalence-lite-place)
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0

pending_reason() {
  [ -f signoff/pending ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' signoff/pending
}

for step in "${steps[@]}"; do
  start=$SECONDS
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    echo "PASS  $step ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif reason=$(pending_reason "$step"); then
    echo "OPEN  $step ($((SECONDS - start)) s): $reason"
    tail -n 5 "$log_dir/$step.log" | sed 's/^/      /'
    open=$((open + 1))
  else
    echo "FAIL  $step ($((SECONDS - start)) s)"
    tail -n 30 "$log_dir/$step.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "open steps listed in signoff/pending: $open"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
