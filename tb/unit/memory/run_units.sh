#!/usr/bin/env bash
# Builds and runs the memory-side unit benches in Verilator; exits non-zero on any failure.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_memory}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
benches=${*:-"mos_bank mos_slots mos_memory"}
status=0

# SOURCES PER BENCH
memory="rtl/mos_pkg.sv rtl/mos_clock_gate.sv rtl/mos_sram.sv rtl/mos_bank.sv rtl/mos_bank_arbiter.sv"
sources_of() {
  case $1 in
    mos_bank) echo "$memory" ;;
    mos_slots) echo "rtl/mos_pkg.sv rtl/mos_clock_gate.sv rtl/mos_slots.sv" ;;
    mos_memory) echo "$memory rtl/mos_cmac.sv rtl/mos_slots.sv rtl/mos_smooth.sv" ;;
  esac
}

cd "$root"
for bench in $benches; do
  out=$build/$bench
  mkdir -p "$out"
  arguments=""
  if [ "$bench" = mos_memory ]; then
    python3 tb/unit/memory/memory_vectors.py --out "$out/vectors" || { echo "FAIL $bench: vectors"; status=1; continue; }
    arguments="+vectors=$out/vectors"
  fi
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style --assert \
      -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
      $(sources_of "$bench") tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v "tb/unit/memory/${bench}_tb.sv" \
      --top-module "${bench}_tb" -Mdir "$out/obj" -o "$out/sim" > "$out/build.log" 2>&1; then
    echo "FAIL $bench: build (see $out/build.log)"
    status=1
    continue
  fi
  runs=("$arguments")
  if [ "$bench" = mos_memory ]; then
    runs=("$arguments +gap=30 +solve=300 +seed=1" "$arguments +gap=0 +solve=3000 +seed=2 +ready=100"
          "$arguments +gap=0 +solve=20 +seed=3 +ready=50")
  fi
  for run in "${runs[@]}"; do
    (cd "$out" && ./sim $run > run.log 2>&1)
    if [ "$(grep -v '^- ' "$out/run.log" | tail -n 1)" = "UNIT PASS" ]; then
      echo "PASS $bench $run: $(grep -E '^checks|^detections' "$out/run.log" | tail -n 1)"
    else
      echo "FAIL $bench $run (see $out/run.log)"
      status=1
    fi
  done
done
exit $status
