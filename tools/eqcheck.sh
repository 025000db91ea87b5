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

# Copy a netlist without the scan outputs, which only the layout drives, and without the
# unused spare cells, which have no partner in the RTL. An unused spare has every input on its
# island's ties; the scan data that a removed spare flip-flop passed on is held at 0, which
# functional mode ignores. A spare that a metal-only change uses stays.
without_scan_outputs() {
    python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\b", "", text, count=1)
text = re.sub(r"^\s*output\s*\[7:0\]\s*scan_out\s*;", "  wire [7:0] scan_out;", text, count=1, flags=re.M)
outputs = {"Q", "Y", "X", "L_HI", "L_LO"}
tree_pins = {"CLK", "SCE", "SCD", "RESET_B"}
instance = re.compile(r"^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\);\s*$", re.M | re.S)
spares = []
for match in instance.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    spares.append((match, {pin: net.strip() for pin, net in pins.items()}))
ties = {pins[pin] for match, pins in spares for pin in ("L_LO", "L_HI") if pin in pins}
unused = [(match, pins) for match, pins in spares if match.group(1) not in ("sg13g2_tielo", "sg13g2_tiehi")
          and all(net in ties or net == "" for pin, net in pins.items() if pin not in outputs | tree_pins)]
unused_names = {match.group(2) for match, pins in unused}
kept_loads = set()
for match, pins in spares:
    if match.group(2) not in unused_names and match.group(1) not in ("sg13g2_tielo", "sg13g2_tiehi"):
        kept_loads.update(net for pin, net in pins.items() if pin not in outputs)
removed = [(match, pins) for match, pins in spares if match.group(2) in unused_names
           or match.group(1) in ("sg13g2_tielo", "sg13g2_tiehi") and not ({pins.get("L_LO"), pins.get("L_HI")} & kept_loads)]
held = sorted({pins["Q"] for match, pins in removed if pins.get("Q")})
for match, pins in sorted(removed, key=lambda item: item[0].start(), reverse=True):
    text = text[:match.start()] + text[match.end():]
if held:
    text = re.sub(r"\n\s*endmodule\s*$", "\n" + "".join(f"  assign {net} = 1'b0;\n" for net in held) + "endmodule\n", text)
print(f"Equivalence: {len(removed)} unused spare cells taken out of {sys.argv[1]}")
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
