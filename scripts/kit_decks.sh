#!/usr/bin/env bash
# The kit's stricter antenna deck, which sign-off does not run, on the release
# GDS. Sign-off runs the kit's main and extra rules and its density rules
# itself (decks.extra_rules and decks.density).
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
GDS_SOURCE=${GDS_SOURCE:-$ROOT/build/flow/eq6/results/ihp-sg13g2/soqpsk_demod/fill/6_final.gds}
# The deck writes its report relative to the input, so the folder is made absolute.
WORK=$(realpath -m "${WORK:-$ROOT/build/decks}")
TOP=soqpsk_demod
THREADS=4
MARGIN_RATIO=${MARGIN_RATIO:-50}
PYTHON=${PYTHON_EXE:-python3}
COUNT=$ROOT/scripts/kit_decks.py

KIT=$PDK_ROOT/ihp-sg13g2
DECKS=$KIT/libs.tech/klayout/tech/drc/rule_decks
GDS=$WORK/$TOP.gds

fail() {
    echo "kit_decks: $*" >&2
    exit 1
}

# One deck run in its own folder. The deck must exit 0, leave its report
# and log the line that each deck writes last, or the run fails.
run_deck() {
    local name=$1 deck=$2 input=$3 last_line=$4
    shift 4
    local folder=$WORK/$name
    rm -rf "$folder"
    mkdir -p "$folder"
    echo "$name: klayout -b -r $deck -rd input=$input -rd threads=$THREADS $*" | tee "$folder/command"

    local start=$SECONDS
    klayout -b -r "$deck" \
        -rd input="$input" -rd topcell=$TOP \
        -rd report="$folder/$name.lyrdb" -rd log="$folder/deck.log" \
        -rd threads=$THREADS -rd run_mode=deep "$@" >"$folder/klayout.out" 2>&1 ||
        fail "$name: klayout exited with $?, see $folder/klayout.out"
    echo $((SECONDS - start)) >"$folder/wall_s"

    [[ -s $folder/$name.lyrdb ]] || fail "$name: no report"
    grep -q "$last_line" "$folder/deck.log" || fail "$name: log ends before '$last_line'"
    echo "$name: done in $(cat "$folder/wall_s") s"
}

copy_gds() {
    mkdir -p "$WORK"
    cp "$GDS_SOURCE" "$GDS.part"
    mv "$GDS.part" "$GDS"
    sha256sum "$GDS" | tee "$WORK/input.sha256"
}

# Strict antenna deck from the kit's antenna.drc. Diode area counts for a layer
# only once the diode joins the gate at that layer.
antenna() {
    local folder=$WORK/antenna_deck
    local strict=$folder/antenna_strict.drc
    mkdir -p "$folder"
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$DECKS'|" "$DECKS/antenna.drc" >"$strict"

    # A sed that no longer matches would leave the kit's own deck
    grep -q "put('has_diode', 0)" "$strict" || fail "antenna: diode flag not replaced"
    grep -q '{ "d" => diode, var =>' "$strict" || fail "antenna: diode not added per layer"
    grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$strict" || fail "antenna: layer ratio not replaced"
    grep -q "^script_dir = '$DECKS'" "$strict" || fail "antenna: script_dir not replaced"

    run_deck antenna "$strict" "$GDS" "Executing rule Ant.i"
}

# Same strict deck with Ant.b lowered, to list the highest ratios below the limit.
# The deck lets its default rule file override the technology file, so the
# lowered value goes into a copy of the default one.
antenna_margin() {
    local folder=$WORK/antenna_deck
    local rules=$folder/rules_ratio_$MARGIN_RATIO.json
    [[ -s $folder/antenna_strict.drc ]] || fail "antenna-margin: run the antenna step first"
    "$PYTHON" -c 'import json, sys
rules = json.load(open(sys.argv[1]))
rules["drc_rules"]["Ant_b"] = float(sys.argv[2])
json.dump(rules, open(sys.argv[3], "w"), indent=1)' "$DECKS/sg13g2_tech_default.json" "$MARGIN_RATIO" "$rules"

    run_deck antenna_margin "$folder/antenna_strict.drc" "$GDS" "Executing rule Ant.i" \
        -rd drc_json_default="$rules"
    grep -q "Ant.b_Metal1: .* = $MARGIN_RATIO" "$WORK/antenna_margin/antenna_margin.lyrdb" ||
        fail "antenna-margin: the lowered ratio was not used"
}

report() {
    "$PYTHON" "$COUNT" count "$WORK/antenna/antenna.lyrdb"
    if [[ -f $WORK/antenna_margin/antenna_margin.lyrdb ]]; then
        "$PYTHON" "$COUNT" count "$WORK/antenna_margin/antenna_margin.lyrdb" --values
    fi
}

step=${1:-all}
case $step in
    antenna)
        [[ -f $GDS ]] || copy_gds
        $step
        ;;
    antenna-margin)
        antenna_margin
        ;;
    report)
        report
        ;;
    all)
        # A margin report of an earlier GDS must not be reported with this one
        rm -rf "$WORK/antenna_margin"
        copy_gds
        antenna
        report
        ;;
    *)
        fail "unknown step $step (antenna, antenna-margin, report or all)"
        ;;
esac
