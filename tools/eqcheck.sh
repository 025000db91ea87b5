#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -eo pipefail

netlist=$1
out=$(realpath -m "$2")
synth_dir=$(realpath -m "$SYNTH_DIR")
root=$(pwd)
mkdir -p "$out/ref" "$out/net"
rm -f "$out/passed"

# Collect the libraries, standard cells first
libraries=("$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $MACROS; do
    libraries+=("$SRAM_DIR/lib/${macro}_slow_1p08V_125C.lib")
done
library_list="[$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"

# Copy a netlist without the scan outputs, which only the layout drives
without_scan_outputs() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"^\s*output\s*\[7:0\]\s*scan_out\s*;", "  wire [7:0] scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
}

# Run one job in the real folder, where the checker wants it; only exit code 0 passes
prove() {
    local name=$1
    echo "Equivalence: $name"
    local status=0
    (cd "$out" && eqcheck --config "$name.yaml" > "$name.log" 2>&1) || status=$?
    grep "Verdict" "$out/$name.log" | tail -1 | cut -c1-300
    if [ $status -ne 0 ]; then
        echo "Equivalence: $name ended with $status (only 0 passes)"
        exit 1
    fi
}

without_scan_outputs "$root/$netlist" "$out/net/layout.v"
without_scan_outputs "$synth_dir/synth.v" "$out/net/synth.v"

# The layout against the synthesized netlist, register by register
{
    echo "input_paths:"
    echo "  - ['net/synth.v']"
    echo "  - ['net/layout.v']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: $library_list"
    echo "registers: paired"
    echo "clock: ['clk', 'cfg_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIVALENCE_WALL_SECONDS"
} > "$out/layout.yaml"
prove layout

# The synthesized netlist against the RTL, with the synthesis stages as hints
echo "Equivalence: reference from the RTL at PE_COLUMNS=$PE_COLUMNS"
gatesyn ref --top "$DESIGN_TOP" -G PE_COLUMNS="$PE_COLUMNS" \
    $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$out/ref/findings.txt" -o "$out/ref/ref.v" $DESIGN_FILES > "$out/ref.log" 2>&1
rm -rf "$out/stages"
cp -r "$synth_dir/stages" "$out/stages"
{
    echo "input_paths:"
    echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"
    echo "  - ['net/synth.v', 'ref/ref.v.boxes']"
    echo "verilog_design1_top: '$DESIGN_TOP'"
    echo "verilog_design2_top: '$DESIGN_TOP'"
    echo "liberty_files: $library_list"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'cfg_clk']"
    echo "reset: {rst_n: 0, cfg_rst_n: 0}"
    echo "reset_cycles: 8"
    echo "control_rule: off"
    echo "hints: ['stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIVALENCE_WALL_SECONDS"
} > "$out/rtl.yaml"
prove rtl

touch "$out/passed"
echo "Equivalence: passed"
