#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -eo pipefail

netlist=$1
out=$(realpath -m "$2")
synth_dir=$(realpath -m "$SYNTH_DIR")
tools=$(realpath "$(dirname "$0")")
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

# Fill in a job template
write_job() {
    sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@LIBRARIES@|$library_list|" -e "s|@THREADS@|$THREADS|" \
        -e "s|@BUDGET@|$EQUIVALENCE_WALL_SECONDS|" -e "s|@GOLDEN_X@|$golden_x|" \
        -e "s|@REGISTERS@|${EQUIVALENCE_REGISTERS:-paired}|" "$tools/eqcheck_$1.yaml" > "$out/$1.yaml"
    # Free registers may be merged or dropped where unused, as an ECO's resynthesis may do.
    # A metal-only change keeps the start's logic outside the changed units, which can differ
    # from the resynthesis in states that no reset reaches, so it is compared from reset.
    if [ "${EQUIVALENCE_REGISTERS:-paired}" = free ] && [ "$1" = layout ]; then
        if [ "${EQUIVALENCE_LAYOUT_MODE:-settled}" = reset ]; then
            printf "mode: reset\nreset: {rst_n: 0, cfg_rst_n: 0}\nreset_cycles: 8\n" >> "$out/$1.yaml"
        else
            echo "mode: settled" >> "$out/$1.yaml"
        fi
    fi
}

# Run one job in the real folder, where the checker wants it; only exit code 0 passes
prove() {
    local name=$1
    local start=$SECONDS
    echo "Equivalence: $name"
    local status=0
    (cd "$out" && eqcheck --config "$name.yaml" > "$name.log" 2>&1) || status=$?
    grep "Verdict" "$out/$name.log" | tail -1 | cut -c1-300
    echo "Equivalence: $name ended with $status in $(( SECONDS - start )) s"
    if [ $status -ne 0 ]; then
        echo "Equivalence: only exit code 0 passes; see $out/$name.log"
        exit 1
    fi
}

without_scan_outputs "$root/$netlist" "$out/net/layout.v"
without_scan_outputs "$synth_dir/synth.v" "$out/net/synth.v"

# Compare the layout with the synthesized netlist, register by register
write_job layout
prove layout

# Stop here where only the layout against its synthesized netlist is asked for
if [ "${EQUIVALENCE_STEPS:-}" = layout ]; then
    touch "$out/passed"
    echo "Equivalence: layout passed"
    exit 0
fi

# Write the RTL reference
echo "Equivalence: reference from the RTL at PE_COLUMNS=$PE_COLUMNS"
gatesyn ref --top "$DESIGN_TOP" -G PE_COLUMNS="$PE_COLUMNS" \
    $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$out/ref/findings.txt" -o "$out/ref/ref.v" $DESIGN_FILES > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }

# Let an x of the RTL stand for any value, as synthesis may, but only where the
# reference holds one. Under golden_x: free the netlist has to match every value of
# the x, and the fit unit's reads past the end of an array stayed open at the budget.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$out/ref/findings.txt"; then
    golden_x=dont_care
    echo "Equivalence: the RTL leaves these values open, and the netlist may hold any value there (golden_x: dont_care):"
    grep -E "^(x|undriven|full_case|parallel_case) " "$out/ref/findings.txt" | sed 's/^/    /'
    grep -E "^Warning: \[SV-(276|277|295|217)\]" "$out/ref.log" | cut -c1-160 | sed 's/^/    /' || true
fi

# Compare the synthesized netlist with the RTL, with the synthesis stages as hints
rm -rf "$out/stages"
cp -r "$synth_dir/stages" "$out/stages"
write_job rtl
prove rtl

touch "$out/passed"
echo "Equivalence: passed"
