#!/bin/bash
# Build and run the band read unit testbench in Verilator
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/read_unit}
RTL=${BAND_READ_RTL:-$ROOT/rtl/band_read.sv}
SEEDS=${SEEDS:-"1 2 3"}

# Build against the RTL under test
echo "== building against $RTL"
mkdir -p "$BUILD"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 4 -O2 +define+FUNCTIONAL \
  --x-assign unique --x-initial unique \
  --top-module band_read_tb \
  --Mdir "$BUILD/obj" -o band_read_tb \
  "$RTL" "$ROOT/tests/units/read/band_read_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; echo "BENCH FAIL: build failed, see $BUILD/build.log"; exit 1; }

# Run each seed, with the registers that have no reset started at random values
status=0
for seed in $SEEDS; do
  echo "== seed $seed: running"
  "$BUILD/obj/band_read_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$BUILD/seed_$seed.log"
  grep -q "^BENCH PASS" "$BUILD/seed_$seed.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "band read unit tests passed"
else
  echo "band read unit tests failed"
fi
exit $status
