#!/usr/bin/env bash
# Builds and runs the control unit benches in Verilator; exits non-zero on any failure.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}
rtl=${RTL_DIR:-rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
benches=${*:-"mos_reset_sync mos_regs mos_score mos_stream"}
mkdir -p "$build"
status=0

# SOURCES PER BENCH
sources_of() {
  case $1 in
    mos_reset_sync) echo "$rtl/mos_clock_gate.sv $rtl/mos_reset_sync.sv $rtl/mos_clock_reset.sv" ;;
    mos_regs) echo "$rtl/mos_clock_gate.sv $rtl/mos_reset_sync.sv $rtl/mos_clock_reset.sv $rtl/mos_regs.sv" ;;
    mos_score) echo "$rtl/mos_clock_gate.sv $rtl/mos_score.sv" ;;
    mos_stream) echo "$rtl/mos_clock_gate.sv $rtl/mos_stream.sv" ;;
  esac
}

for bench in $benches; do
  out=$build/$bench
  mkdir -p "$out"
  if [ "$bench" = mos_score ]; then
    python3 "$root/tb/unit/control/score_vectors.py" --out "$out/score_vectors.hex" || { echo "FAIL $bench: vectors"; status=1; continue; }
  fi
  cd "$root"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      $(sources_of "$bench") "tb/unit/control/${bench}_tb.sv" --top-module "${bench}_tb" \
      -Mdir "$out/obj" -o "$out/sim" > "$out/build.log" 2>&1; then
    echo "FAIL $bench: build (see $out/build.log)"
    status=1
    continue
  fi
  (cd "$out" && ./sim +vectors="$out/score_vectors.hex" > run.log 2>&1)
  if [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "UNIT PASS" ] && ! grep -q "ERROR" "$out/run.log"; then
    echo "PASS $bench: $(grep -E '^(checks|writes|results|vectors|scored)' "$out/run.log" | tail -n 1)"
  else
    echo "FAIL $bench (see $out/run.log)"
    status=1
  fi
done
exit $status
