#!/usr/bin/env bash
# ===========================================================================
# timed_step.sh    Run one step of the full sign-off and record its time
# ===========================================================================
# Usage: timed_step.sh STEP THREADS COMMAND...
# Runs COMMAND with its output in build/signoff_STEP.log and appends one
# line to build/signoff_summary.txt: the step, pass or FAIL, its pinned
# thread count, its start and end (UTC) and its wall time in seconds.
# The step's own exit status is returned.
set -u

step=$1
threads=$2
shift 2
mkdir -p build
log=build/signoff_$step.log
start=$(date -u +%s)
"$@" >"$log" 2>&1
status=$?
end=$(date -u +%s)
if [ $status -eq 0 ]; then result=pass; else result=FAIL; fi
line=$(printf '%-20s %-4s threads %-2s start %s end %s wall %6d s' "$step" "$result" "$threads" \
    "$(date -u -d @"$start" +%FT%TZ)" "$(date -u -d @"$end" +%FT%TZ)" $((end - start)))
echo "$line" | tee -a build/signoff_summary.txt
exit $status
