#!/bin/sh
# Build and run the minimum search testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/minimum
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

echo "minimum: building the testbench"
verilator --binary --timing --assert -Wno-fatal -j 2 \
  --x-assign unique --x-initial unique --unroll-count 4 \
  +define+FUNCTIONAL \
  --top-module minimum_search_tb \
  --Mdir "$build/obj_dir" -o minimum_search_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$memories/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$root/rtl/calibrator_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/sram_2p_512x16.sv" \
  "$root/rtl/minimum_second_pass.sv" \
  "$root/rtl/minimum_search.sv" \
  "$root/tests/units/minimum/minimum_search_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

simulator=$build/obj_dir/minimum_search_tb
failed=0

# Run the full set with three seeds
for seed in ${SEEDS:-1 2 3}; do
  echo "minimum: seed $seed"
  if "$simulator" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$build/seed_$seed.log" 2>&1; then
    grep -E "BENCH PASS|coverage" "$build/seed_$seed.log"
  else
    tail -20 "$build/seed_$seed.log"
    failed=1
  fi
done

# Check that a patch ending early, which would let the patch after it write the half
# that is still read, stops the run
echo "minimum: store hazard"
if "$simulator" +test=hazard +verilator+seed+1 > "$build/hazard.log" 2>&1; then
  echo "minimum: hazard run passed, the assertion did not fire"
  failed=1
elif grep -q "patch ended while the second pass was still busy" "$build/hazard.log"; then
  echo "minimum: hazard assertion fired as expected"
else
  tail -20 "$build/hazard.log"
  failed=1
fi

if [ "$failed" -ne 0 ]; then
  echo "minimum: FAIL"
  exit 1
fi
echo "minimum: PASS"
