#!/usr/bin/env bash
# ===========================================================================
# antenna_gds.sh    Antenna ratios of a streamed layout, macros included
# ===========================================================================
# Usage: antenna_gds.sh GDS TOPCELL OUT_DIR THREADS [NAMES.tsv]
#
# The router's check_antennas reads the LEF views, so it sees neither the
# wires nor the gates inside a hardened lane or an SRAM. This check reads
# the GDS, with every macro's metal and gates, through a copy of the kit's
# antenna deck made at run time in OUT_DIR. The copy counts a diode or a
# driver at a metal layer only where a wire at or below that layer joins
# it, as the wafer sees it while that layer is etched; the kit's deck
# counts a diode joined by any layer of the net. The deck's own ratios
# (200 for a metal, 20 for a via) stand unchanged.
#
# lyrdb_report.py reads the result: the check fails on any marker, on a
# missing or unreadable report and on a run that did not reach the deck's
# last rule.
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: antenna_gds.sh GDS TOPCELL OUT_DIR THREADS [NAMES.tsv]" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
threads=$4
names=${5:-}
here=$(cd "$(dirname "$0")" && pwd)

# KLayout takes a relative report path from the layout's folder, and exits
# 0 when it cannot write the report there, so every path is made absolute.
absolute() {
    case $1 in
        /*) echo "$1" ;;
        *)  echo "$(pwd)/$1" ;;
    esac
}
gds=$(absolute "$gds")
out=$(absolute "$out")
if [ -n "$names" ]; then
    names=$(absolute "$names")
fi
python=${PYTHON_EXE:-python3}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$deck_dir/antenna.drc" "$deck_dir/sg13g2_tech_default.json"; do
    if [ ! -f "$file" ]; then
        echo "antenna_gds: missing $file" >&2
        exit 1
    fi
done
command -v klayout >/dev/null || { echo "antenna_gds: klayout not found" >&2; exit 1; }

rm -rf "$out"
mkdir -p "$out"

# The three edits: no diode flag for the whole net; the diode layer joins
# each layer's evaluation; a layer's area counts as 0 where that layer's
# connectivity reaches more than 0.16 um2 of diode. The deck finds its
# rule values beside itself, so script_dir points back at the kit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"

# Each edit must have taken, or the copy is the kit's deck under a new name.
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "antenna_gds: the deck copy lacks: $pattern" >&2
        exit 1
    fi
done
if grep -qF 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc"; then
    echo "antenna_gds: the deck copy still flags diodes per net" >&2
    exit 1
fi

start=$(date +%s)
set +e
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/klayout_run.log" \
    > "$out/klayout.log" 2>&1
status=$?
set -e
elapsed=$(( $(date +%s) - start ))
echo "antenna_gds: klayout exit $status after $elapsed s, log $out/klayout.log"
if [ $status -ne 0 ]; then
    tail -20 "$out/klayout.log"
    exit 1
fi

args=("$out/antenna.lyrdb" --log "$out/klayout.log" --log-line "Executing rule Ant.i" --expect-rule 'Ant\.b_.*')
if [ -n "$names" ]; then
    args+=(--names "$names")
fi
"$python" "$here/lyrdb_report.py" "${args[@]}" | tee "$out/antenna.txt"
exit "${PIPESTATUS[0]}"
