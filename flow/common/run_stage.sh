#!/usr/bin/env bash
# ===========================================================================
# run_stage.sh    Run one openroad stage with its own log
# ===========================================================================
# Usage: run_stage.sh BUILD_DIR STAGE SCRIPT [DATABASE]
set -euo pipefail

build=$1
stage=$2
script=$3
export STAGE_INPUT=${4:-}
export BUILD_DIR=$build
export NUM_CORES=${NUM_CORES:-6}
export PROJECT_ROOT=${PROJECT_ROOT:-$(pwd)}

mkdir -p "$build/logs" "$build/reports"
log=$build/logs/$stage.log
start=$(date +%s)

# The stage fails on a non-zero exit and on any unmatched object in a
# constraint, which openroad reports only as a warning.
set +e
openroad -no_init -no_splash -exit -threads "$NUM_CORES" "$script" >"$log" 2>&1
status=$?
set -e

elapsed=$(( $(date +%s) - start ))
echo "$stage: exit $status after ${elapsed} s, log $log"
echo "$stage $elapsed" >>"$build/logs/runtimes.txt"
if [ $status -ne 0 ]; then
    tail -20 "$log"
    exit $status
fi
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matches nothing)' "$log"; then
    echo "$stage: a constraint matches nothing"
    exit 1
fi
