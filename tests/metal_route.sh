#!/bin/bash
# Metal route of a synthetic edit on a routed DEF: tests/metal_route.sh START_DEF WORK [START_GDS]
# Needs ADDITIONAL_LEFS, GDS_LEFS and GDS_CELLS from the Makefile (make metal-trial).
set -euo pipefail
cd "$(dirname "$0")/.."

start_def=$(realpath "$1")
work=$2
mkdir -p "$work"
work=$(realpath "$work")
openroad="openroad -no_init -threads 4 -exit"
tech_lef=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Edit
START_DEF=$start_def EDITED_DEF=$work/edited.def TOUCHED_NETS=$work/touched.txt EDITS=$work/edits.tsv \
    $openroad tests/metal_edit.tcl > "$work/edit.log" 2>&1 || { tail -20 "$work/edit.log"; exit 1; }
tail -1 "$work/edit.log"

# Route and splice
start=$(date +%s)
INPUT_DEF=$work/edited.def TOUCHED_NETS=$work/touched.txt OUTPUT_DEF=$work/routed/tansy_ecc_eco.def \
    REPORT=$work/metal_route.txt $openroad flow/scripts/metal_route.tcl > "$work/metal_route.log" 2>&1 \
    || { tail -20 "$work/metal_route.log"; exit 1; }
echo "metal route $(( $(date +%s) - start )) s"
cat "$work/metal_route.txt"

# Compare against the start, then once on a nudged copy, which must fail
python3 flow/scripts/metal_compare.py "$start_def" "$work/routed/tansy_ecc_eco.def" "$work/touched.txt" "$tech_lef" \
    | tee "$work/compare.txt"
awk 'FNR == NR { touched[$1] = 1; next }
    /^NETS / { nets = 1 }
    nets && /^    - / { net = $2 }
    nets && !done && !(net in touched) && /^ +NEW M3 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$/ {
        sub(/[0-9]+ \)$/, ($(NF - 1) + 36) " )"); done = 1 }
    { print }' "$work/touched.txt" "$work/routed/tansy_ecc_eco.def" > "$work/nudged.def"
diff "$work/routed/tansy_ecc_eco.def" "$work/nudged.def" | sed -n 2,4p || true
if python3 flow/scripts/metal_compare.py "$start_def" "$work/nudged.def" "$work/touched.txt" "$tech_lef" \
    > "$work/compare_nudged.txt"; then
    echo "FAIL: the compare passed a nudged wire"
    exit 1
fi
grep '^FAIL' "$work/compare_nudged.txt"
rm "$work/nudged.def"

# Read back, start and result in the same boxes
mkdir -p "$work/readback"
rm -f "$work/readback/boxes.txt"
for side in routed start; do
    def=$work/routed/tansy_ecc_eco.def
    [ $side = start ] && def=$start_def
    DEF=$def TOUCHED_NETS=$work/touched.txt BOXES=$work/readback/boxes.txt OUTPUT_DB=$work/readback/$side.odb \
        DRC_REPORT=$work/readback/${side}_drc.txt SPEF=$work/readback/$side.spef \
        $openroad tests/metal_readback.tcl > "$work/readback/$side.log" 2>&1 \
        || { tail -20 "$work/readback/$side.log"; exit 1; }
    echo "$side: $(grep '^readback:' "$work/readback/$side.log")"
done
new=$(comm -13 "$work/readback/start_drc.txt" "$work/readback/routed_drc.txt")
if [ -n "$new" ]; then
    echo "FAIL: router DRC markers that the start doesn't have:"
    echo "$new"
    exit 1
fi
echo "router DRC: no new markers around the touched nets"

# GDS, with the layer file made for the DEF's own folder
routed=$work/routed
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
    --output "$routed/klayout.lyt" --lef-files $GDS_LEFS --reference-dir "$routed"
klayout -zz -rd design_name=tansy_ecc -rd in_def="$routed/tansy_ecc_eco.def" -rd in_files="$GDS_CELLS" \
    -rd seal_file= -rd layer_map= -rd out_file="$routed/tansy_ecc_eco.gds" -rd tech_file="$routed/klayout.lyt" \
    -r "$FLOW_HOME/util/def2stream.py" > "$work/gds.log" 2>&1 || { tail -20 "$work/gds.log"; exit 1; }
if grep -E 'Cannot determine routing layers for via|not found in LEF' "$work/gds.log"; then
    echo "FAIL: the GDS lost vias"
    exit 1
fi
echo "GDS: $(du -h "$routed/tansy_ecc_eco.gds" | cut -f1), no via or LEF warnings"

# XOR against the start's GDS
if [ -n "${3:-}" ]; then
    klayout -zz -rd start="$(realpath "$3")" -rd result="$routed/tansy_ecc_eco.gds" -r tests/metal_xor.py \
        | tee "$work/xor.txt"
fi
