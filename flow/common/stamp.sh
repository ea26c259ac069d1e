#!/usr/bin/env bash
# ===========================================================================
# stamp.sh    Content stamp of a stage's inputs
# ===========================================================================
# Usage: stamp.sh STAMP FILE...  with settings as words in STAMP_SETTINGS
set -euo pipefail

stamp=$1
shift
if [ $# -eq 0 ]; then
    echo "stamp.sh: $stamp has no input files" >&2
    exit 1
fi

mkdir -p "$(dirname "$stamp")"
next=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$next"' EXIT

for setting in ${STAMP_SETTINGS:-}; do
    echo "setting $setting"
done >"$next"
sha256sum "$@" >>"$next"

# The stamp keeps its date unless a hash or a setting changed, so make
# rebuilds the stage on content alone.
if cmp -s "$next" "$stamp"; then
    exit 0
fi
if [ -f "$stamp" ]; then
    echo "$(basename "$stamp" .sha256): changed inputs"
    { diff "$stamp" "$next" || true; } | sed -n 's/^> /    /p'
else
    echo "$(basename "$stamp" .sha256): new stamp"
fi
chmod 644 "$next"
mv "$next" "$stamp"
