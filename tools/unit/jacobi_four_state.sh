#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit_jacobi/four_state
bench=$root/tb/unit/jacobi
mkdir -p "$out"
cd "$out"
python3 "$bench/make_cases.py" --out "$out/cases" > cases.log

rtl=(
  "$root/rtl/mos_clock_gate.sv"
  "$root/rtl/mos_work_array.sv"
  "$root/rtl/mos_cordic.sv"
  "$root/rtl/mos_rotation_lane.sv"
  "$root/rtl/mos_jacobi.sv"
  "$bench/sky130_fd_sc_hd__sdlclkp_1.sv"
)

for lanes in 1 2; do
  poppy sim --top jacobi_tb -G LANES=$lanes "${rtl[@]}" "$bench/jacobi_tb.sv" \
    +vectors="$out/cases/solver.hex" > "solver_$lanes.log" 2>&1
  tail -n 2 "solver_$lanes.log"
done
poppy sim --top angle_tb "$root/rtl/mos_cordic.sv" "$bench/angle_tb.sv" \
  +vectors="$out/cases/angle.hex" > angle.log 2>&1
grep "passed" angle.log
