#!/bin/sh
# Input stage and frame control testbench

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/input
mkdir -p "$build"

# Build with two jobs at most
echo "input: building the testbench in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module input_tb -Mdir "$build/obj" \
  "$root/rtl/calibrator_pkg.sv" \
  "$root/rtl/reset_synchronizer.sv" \
  "$root/rtl/stream_input.sv" \
  "$root/rtl/frame_control.sv" \
  "$root/tests/units/input/input_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# Run each test on its own
tests=${*:-frames pairing errors records}
status=0
for test in $tests; do
  echo "input: running $test"
  "$build/obj/Vinput_tb" +test="$test" > "$build/$test.log" 2>&1 || true
  grep -v '^- ' "$build/$test.log" | tail -n 25
  if [ "$(tail -n 1 "$build/$test.log")" != "BENCH PASS" ] && ! grep -q '^BENCH PASS$' "$build/$test.log"; then
    status=1
  fi
  if grep -q 'BENCH FAIL' "$build/$test.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "input: all tests pass"
else
  echo "input: failures, see $build"
fi
exit $status
