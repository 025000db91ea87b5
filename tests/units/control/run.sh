#!/bin/bash
# Control unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/control
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seeds=${SEEDS:-"1 2 3"}

# Build with the kit's functional SRAM models
echo "[control] building in $build"
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
  -j 2 --build-jobs 2 -DFUNCTIONAL --timescale 1ns/1ps \
  --top-module tb_control --Mdir "$build/obj" -o tb_control \
  "$root/rtl/calibrator_pkg.sv" \
  "$root/rtl/reset_synchronizer.sv" \
  "$root/rtl/sram_2p_512x32.sv" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$root/rtl/control_registers.sv" \
  "$root/rtl/record_stores.sv" \
  "$root/rtl/disparity_pipe.sv" \
  "$root/tests/units/control/tb_control.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run each seed
status=0
for seed in $seeds; do
  echo "[control] seed $seed"
  "$build/obj/tb_control" +seed="$seed" | tee "$build/run_$seed.log" || status=1
done
exit $status
