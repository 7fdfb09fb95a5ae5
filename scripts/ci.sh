#!/usr/bin/env bash
# Continuous-integration steps, each a make target, with a count at the end.
#
# A step that fails is open, not failed, only when runs/open_steps.txt lists its name as a key of its
# own (a key without a colon); the row's reason is printed. Any other failure fails the run.
set -u
cd "$(dirname "$0")/.."

# STEPS
# The shared step builds, once and with every core, what two lanes or more read. The lanes then run side
# by side, each its steps in order. A lane is a name, a weight and its steps.
shared=(ci-shared synth place)
lanes=(
  "mos 3 check-floorplan early equivalence scan-sim bench-ci reset-sweep-base reset-sweep-unmended"
  "east 2 east-place early-east east-check-floorplan east-check-utilisation model-test check-cases check-compare-pins four-state-metal"
  "fast 3 fast-place equivalence-fast-place early-fast fast-check-floorplan fast-check-utilisation bench-fast reset-sweep-fast"
  "lite 3 lite-place equivalence-lite-place early-lite lite-check-floorplan bench-lite reset-sweep-lite"
  "lp 3 lp-place equivalence-lp-place early-lp lp-check-floorplan bench-lp reset-sweep-lp"
)

# CORES
# CI_CORES (default: every core) is split between the lanes by weight, and a step keeps the count that
# its lane had when the step started. When a lane ends, its cores go to the lanes still running, for
# the steps that they start after that, so the running steps never hold more than CI_CORES together.
# CI_LANES runs only the lanes named, for trial runs on a busy machine.
cores=${CI_CORES:-$(nproc)}
if [ -n "${CI_LANES:-}" ]; then
  chosen=()
  for lane in "${lanes[@]}"; do
    case " $CI_LANES " in *" ${lane%% *} "*) chosen+=("$lane") ;; esac
  done
  lanes=("${chosen[@]}")
fi
[ ${#lanes[@]} -gt 0 ] || { echo "ci: no lane named in CI_LANES=$CI_LANES"; exit 1; }

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir/lanes"
start_all=$SECONDS

weights=0
for lane in "${lanes[@]}"; do
  read -r name weight steps <<< "$lane"
  weights=$((weights + weight))
done
declare -A share
given=0
for lane in "${lanes[@]}"; do
  read -r name weight steps <<< "$lane"
  share[$name]=$((cores * weight / weights))
  [ "${share[$name]}" -ge 1 ] || share[$name]=1
  given=$((given + share[$name]))
done
for lane in "${lanes[@]}"; do
  [ "$given" -lt "$cores" ] || break
  read -r name weight steps <<< "$lane"
  share[$name]=$((share[$name] + 1))
  given=$((given + 1))
done

lane_cores() {
  local name=$1 freed=0 running=0 lane other
  for lane in "${lanes[@]}"; do
    other=${lane%% *}
    if [ -f "$log_dir/lanes/$other.done" ]; then
      freed=$((freed + share[$other]))
    else
      running=$((running + 1))
    fi
  done
  echo $((share[$name] + freed / running))
}

# REPORTING
# Lines of lanes that end together are written one block at a time.
pending_reason() {
  [ -f runs/open_steps.txt ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' runs/open_steps.txt
}

report() {
  flock 9
  printf '%s\n' "$1"
  [ -z "${2:-}" ] || tail -n "$2" "$log_dir/$3.log" | sed 's/^/      /'
} 9> "$log_dir/print.lock"

run_step() {
  local step=$1 threads=$2 start=$SECONDS verdict seconds reason
  ( make --no-print-directory THREADS="$threads" SYNTH_THREADS="$threads" EQ_THREADS="$threads" \
      SIM_THREADS="$threads" "$step"
    status=$?
    times > "$log_dir/$step.times"
    awk -v threads="$threads" 'NR == 2 { print "ci: " threads " threads, " $1 " user, " $2 " system" }' "$log_dir/$step.times"
    exit $status ) > "$log_dir/$step.log" 2>&1 < /dev/null
  local status=$?
  seconds=$((SECONDS - start))
  if [ $status -eq 0 ]; then
    verdict=PASS
    report "PASS  $step ($seconds s)"
  elif reason=$(pending_reason "$step"); then
    verdict=OPEN
    report "OPEN  $step ($seconds s): $reason" 5 "$step"
  else
    verdict=FAIL
    report "FAIL  $step ($seconds s)" 30 "$step"
  fi
  echo "$verdict $seconds $threads" > "$log_dir/$step.status"
}

run_lane() {
  local name=$1 step
  shift
  for step in "$@"; do
    run_step "$step" "$(lane_cores "$name")"
  done
  touch "$log_dir/lanes/$name.done"
  report "lane $name ended at $((SECONDS - start_all)) s"
}

# SHARED STEP
shared_failed=0
for step in "${shared[@]}"; do
  run_step "$step" "$cores"
  read -r verdict seconds threads < "$log_dir/$step.status"
  [ "$verdict" = PASS ] || shared_failed=1
done

# LANES
# Without the shared step's results every lane's make would try to build them at once, so after a
# failed shared step the lanes' steps are failed unrun. Each lane runs in a process group of its own,
# so that an interrupted run stops every lane's tools.
if [ $shared_failed -eq 0 ]; then
  echo "lanes on $cores cores: $(for lane in "${lanes[@]}"; do name=${lane%% *}; printf '%s %s, ' "$name" "${share[$name]}"; done | sed 's/, $//')"
  set -m
  lane_groups=()
  trap 'for group in "${lane_groups[@]}"; do kill -TERM -- "-$group" 2> /dev/null; done; exit 130' INT TERM
  for lane in "${lanes[@]}"; do
    read -r name weight steps <<< "$lane"
    run_lane "$name" $steps &
    lane_groups+=($!)
  done
  wait
  set +m
  trap - INT TERM
else
  for lane in "${lanes[@]}"; do
    read -r name weight steps <<< "$lane"
    for step in $steps; do
      echo "not run: a shared step failed" > "$log_dir/$step.log"
      report "FAIL  $step (not run: a shared step failed)"
      echo "FAIL 0 0" > "$log_dir/$step.status"
    done
  done
fi

# COUNT
passed=0
failed=0
open=0
for step in "${shared[@]}" $(for lane in "${lanes[@]}"; do read -r name weight steps <<< "$lane"; echo $steps; done); do
  verdict=FAIL
  [ -f "$log_dir/$step.status" ] && read -r verdict seconds threads < "$log_dir/$step.status"
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    OPEN) open=$((open + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "open steps listed in runs/open_steps.txt: $open"
echo "ci: $((SECONDS - start_all)) s on $cores cores"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
