#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${JACOBI_BUILD:-$root/build/unit_jacobi}
bench=$root/tb/unit/jacobi
mkdir -p "$out"

python3 "$bench/make_cases.py" --out "$out/cases"

rtl=(
  "$root/rtl/mos_clock_gate.sv"
  "$root/rtl/mos_work_array.sv"
  "$root/rtl/mos_cordic.sv"
  "$root/rtl/mos_rotation_lane.sv"
  "$root/rtl/mos_jacobi.sv"
  "$bench/sky130_fd_sc_hd__sdlclkp_1.sv"
)

for lanes in 1 2; do
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module jacobi_tb -GLANES=$lanes -Mdir "$out/solver_$lanes" \
    "${rtl[@]}" "$bench/jacobi_tb.sv" > "$out/solver_$lanes.build.log"
  "$out/solver_$lanes/Vjacobi_tb" +vectors="$out/cases/solver.hex" "$@" | tee "$out/solver_$lanes.log"
done

verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module angle_tb -Mdir "$out/angle" "$root/rtl/mos_cordic.sv" "$bench/angle_tb.sv" \
  > "$out/angle.build.log"
"$out/angle/Vangle_tb" +vectors="$out/cases/angle.hex" | tee "$out/angle.log"
