#!/usr/bin/env bash
# ===========================================================================
# stream_gds.sh    Merge a routed DEF and cell layouts into GDS
# ===========================================================================
# Usage: stream_gds.sh DESIGN DEF OUT_GDS "LEF FILES" "GDS FILES"
set -euo pipefail

design=$1
def=$2
out=$3
lefs=$4
gds_files=$5
platform=$FLOW_HOME/platforms/ihp-sg13g2
python=${PYTHON_EXE:-python3}

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses every via with only a warning.
def_dir=$(cd "$(dirname "$def")" && pwd)
tech_dir=$def_dir/klayout
mkdir -p "$tech_dir"
cp "$platform/lef/sg13g2_tech.lef" "$tech_dir/klayout_tech.lef"
# shellcheck disable=SC2086
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" \
    --output "$tech_dir/klayout.lyt" \
    --lef-files "$tech_dir/klayout_tech.lef" $lefs \
    --reference-dir "$def_dir" \
    --map-files "$platform/sg13g2.map"

for file in $gds_files; do
    [ -f "$file" ] || { echo "stream_gds: missing $file"; exit 1; }
done

# The SRAM layouts of the kit hold empty bit-cell kit cells of their own,
# which the merge would report as cells without a layout.
GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_.*" klayout -zz -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="$gds_files" \
    -rd seal_file="" \
    -rd out_file="$out" \
    -rd tech_file="$tech_dir/klayout.lyt" \
    -rd layer_map="$platform/sg13g2.map" \
    -r "$FLOW_HOME/util/def2stream.py"

[ -s "$out" ] || { echo "stream_gds: $out was not written"; exit 1; }
