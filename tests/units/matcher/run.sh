#!/bin/bash
# Build and run the matcher unit testbench in Verilator for each column count
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/matcher}
SRAM=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COLUMNS=${COLUMNS:-"6 7 8 9 10 11 12"}

SOURCES=(
  "$ROOT/rtl/calibrator_pkg.sv"
  "$ROOT/rtl/clock_gate.sv"
  "$ROOT/rtl/sram_1p_512x64.sv"
  "$ROOT/rtl/sad_pe.sv"
  "$ROOT/rtl/sad_row.sv"
  "$ROOT/rtl/sad_array.sv"
  "$ROOT/rtl/band_read.sv"
  "$ROOT/rtl/bank_arbiter.sv"
  "$ROOT/rtl/band_writer.sv"
  "$ROOT/rtl/band_scheduler.sv"
  "$ROOT/rtl/cost_writer.sv"
  "$ROOT/rtl/matcher.sv"
  "$ROOT/tests/units/matcher/clock_gate_cell.sv"
  "$ROOT/tests/units/matcher/matcher_tb.sv"
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

status=0
for columns in $COLUMNS; do
  echo "== PE_COLUMNS=$columns: building"
  work=$BUILD/columns_$columns
  mkdir -p "$work"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs 4 -O2 +define+FUNCTIONAL \
    --top-module matcher_tb -GPE_COLUMNS="$columns" \
    --Mdir "$work/obj" -o matcher_tb "${SOURCES[@]}" > "$work/build.log" 2>&1 \
    || { echo "build failed, see $work/build.log"; status=1; continue; }
  echo "== PE_COLUMNS=$columns: running"
  "$work/obj/matcher_tb" | tee "$work/run.log"
  grep -q "BENCH PASS" "$work/run.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "matcher unit tests passed"
else
  echo "matcher unit tests failed"
fi
exit $status
