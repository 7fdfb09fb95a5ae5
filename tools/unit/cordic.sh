#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
export CORDIC_BUILD=${CORDIC_BUILD:-$root/build/unit_jacobi/cordic}
out=$CORDIC_BUILD
mkdir -p "$out"
cd "$out"
for goal in balanced speed; do
  gatesyn "$root/tools/unit/cordic_synth.tcl" "$goal" > "synth_$goal.log" 2>&1
  CORDIC_GOAL=$goal sta -no_splash -threads 4 -exit "$root/tools/unit/cordic_sta.tcl" > "sta_$goal.log" 2>&1
  grep -h "FLOW-040" "synth_$goal.log"
  grep -h "^wns\|^tns" "sta_$goal.log"
done
