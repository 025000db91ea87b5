#!/bin/bash
# Extra top-level testbench runs
set -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=$(cd "${RTL_DIR:-$ROOT/rtl}" && pwd) || exit 2
cd "$ROOT"
BUILD=${BUILD:-build/extra}
TESTS=${TESTS:-"outside_last_row below_last_row left_ahead busy_at_reset"}
TIMEOUT=${TIMEOUT:-300}

# Seconds since a start in nanoseconds, to a tenth
elapsed() {
  local tenths=$(( ($(date +%s%N) - $1) / 100000000 ))
  echo "$(( tenths / 10 )).$(( tenths % 10 ))"
}

# Collect the RTL, packages first
if [ ! -f "$RTL_DIR/stereo_calibrator.sv" ]; then
  echo "no stereo_calibrator.sv in $RTL_DIR"
  exit 2
fi
RTL="$RTL_DIR/calibrator_pkg.sv $RTL_DIR/solver_timing_pkg.sv $(ls "$RTL_DIR"/*.sv | grep -v _pkg.sv)"
: "${PDK_ROOT:?PDK_ROOT must point to the PDK}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Build the bench
echo "== building stereo_calibrator_extra_tb against $RTL_DIR"
mkdir -p "$BUILD"
start=$(date +%s%N)
# shellcheck disable=SC2086
verilator --binary --timing -Wno-fatal +define+FUNCTIONAL -j 4 \
  --Mdir "$BUILD/obj" --top-module stereo_calibrator_extra_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
  $RTL tb/stereo_calibrator_extra_tb.sv > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; echo "BENCH FAIL: build failed, see $BUILD/build.log"; exit 1; }
echo "== built in $(elapsed $start) s"

# Run each test under a time limit of its own
failed=()
for test in $TESTS; do
  echo "== $test: running"
  start=$(date +%s%N)
  timeout "$TIMEOUT" "$BUILD/obj/Vstereo_calibrator_extra_tb" +test="$test" "$@" 2>&1 | tee "$BUILD/$test.log"
  seconds=$(elapsed $start)
  if grep -q "^BENCH PASS" "$BUILD/$test.log"; then
    echo "== $test: passed in $seconds s"
  else
    grep -q "^BENCH FAIL" "$BUILD/$test.log" || echo "BENCH FAIL: $test ended without a verdict"
    echo "== $test: failed in $seconds s"
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "extra bench: all runs passed"
  exit 0
fi
echo "extra bench: failed ${failed[*]}"
exit 1
