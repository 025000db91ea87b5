#!/bin/bash
# ECO layout with equivalence rounds
set -eo pipefail

revision=$1
start=$2
out=$3
rounds=${ECO_ROUNDS:-4}
stage=${ECO_STAGE:-flow/eco.tcl}
extra=$out/extra_points.txt
no_cut=$out/no_cut.txt
mkdir -p "$out"
: > "$extra"
: > "$no_cut"

for round in $(seq 1 "$rounds"); do
    echo "ECO $revision: round $round, patch from the revised netlist"
    python3 scripts/eco_patch.py --prefix "$revision" --start-netlist "$start/route.v" --start-def "$start/route.def" \
        --revised "$SYNTH_DIR/synth.v" --liberty "$ECO_LIBERTY" --extra-points "$extra" --no-cut "$no_cut" \
        --tcl "$out/patch.tcl" --report "$out/patch.txt" $ECO_PATCH_FLAGS | grep -v "^  \(changed\|kept\|reached\)"

    echo "ECO $revision: round $round, placement, routing and timing"
    # A stage is one layout script, or a list of layout scripts and Python steps on its folder
    : > "$out/eco.log"
    for step in $stage; do
        log=$out/eco_$(basename "${step%.*}").log
        if [ "${step##*.}" = py ]; then
            python3 "$step" --folder "$out" > "$log" 2>&1 || { tail -30 "$log"; exit 1; }
        else
            START_DB=$start/route.odb ECO_PATCH=$out/patch.tcl RESULTS_DIR=$out REPORTS_DIR=$out/reports \
                ECO_REPAIR_SETTINGS=tools/eco_repair.tcl \
                laypnr -exit -no_splash -threads "$THREADS" -log "$log" "$step" > /dev/null \
                || { tail -30 "$log"; exit 1; }
        fi
        cat "$log" >> "$out/eco.log"
    done
    grep -E "^ECO:" "$out/eco.log"

    # Compare the routed netlist with the revised one; points that differ join the patch
    echo "ECO $revision: round $round, equivalence with the revised netlist"
    if EQUIVALENCE_STEPS=layout EQUIVALENCE_REGISTERS=free tools/eqcheck.sh "$out/route.v" "$out/equivalence" > "$out/equivalence.log" 2>&1; then
        echo "ECO $revision: equivalent to the revised netlist after round $round"
        exit 0
    fi
    found=$(grep -o "points that differ[^:]*: .*" "$out/equivalence/layout.log" | sed 's/^[^:]*: //; s/ and [0-9]* more//' \
        | tr ',' '\n' | sed -n 's/^ *\(.*\):data$/\1 D/p' | sort -u)
    found=$(printf '%s\n%s\n' "$found" "$(sed -n 's/.*Found difference for PO: \(.*\):data .*/\1 D/p' "$out/equivalence/layout.log")" \
        | grep . | sort -u || true)
    # Nets of the revised netlist that the check names as missing are copied next round
    grep -o "the golden's [^ ;,]*" "$out/equivalence/layout.log" | sed "s/the golden's //" >> "$no_cut" || true
    grep -o "suspect: [^ ]* ([^)]*) net [^ ,]*" "$out/equivalence/layout.log" | sed 's/.* net //' >> "$no_cut" || true
    if [ -z "$found" ]; then
        tail -20 "$out/equivalence.log"
        echo "ECO $revision: the equivalence check failed without a register input to add"
        rm -f "$out/route.def"
        exit 1
    fi
    echo "$found" | sed "s/^/ECO $revision: differs at /"
    echo "$found" >> "$extra"
    sort -u -o "$no_cut" "$no_cut"
done
echo "ECO $revision: still not equivalent after $rounds rounds"
rm -f "$out/route.def"
exit 1
