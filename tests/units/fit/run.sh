#!/usr/bin/env bash
# Fit unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/fit
seed=${SEED:-1}
mkdir -p "$build"

echo "Writing golden results"
python3 "$root/tests/units/fit/golden.py" --seed "$seed" --output "$build/cases.mem"

echo "Building the testbench"
verilator --binary --timing --assert -Wno-fatal -j 2 --timescale 1ns/1ps \
  --top-module fit_unit_tb -Mdir "$build/obj" -o fit_unit_tb \
  "$root/rtl/calibrator_pkg.sv" \
  "$root/rtl/solver_timing_pkg.sv" \
  "$root/rtl/clock_gate.sv" \
  "$root/rtl/fit_divider.sv" \
  "$root/rtl/fit_unit.sv" \
  "$root/rtl/result_port.sv" \
  "$root/tests/units/fit/sg13g2_slgcp_1.sv" \
  "$root/tests/units/fit/fit_unit_tb.sv" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

echo "Running the testbench"
"$build/obj/fit_unit_tb" +cases="$build/cases.mem" +verilator+seed+"$seed"
