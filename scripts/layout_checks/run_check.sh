#!/usr/bin/env bash
# ==============================================================================
# run_check.sh    Runs the sessions of one check and gives its verdict
# ==============================================================================
#
# run_check.sh NAME FOLDER SESSION=COMMAND [SESSION=COMMAND ...]
#
# The sessions run side by side, each with its share of THREADS. A session
# passes only when its command exits 0 and its report ends PASSED, and fails
# only when it exits 1 and its report ends FAILED; anything else could not run.

set -u
name=$1
folder=$2
shift 2
title=$(echo "$name" | tr 'a-z' 'A-Z')
mkdir -p "$folder"

threads=${THREADS:-4}
share=$(( threads / $# ))
[ "$share" -ge 1 ] || share=1

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

start=$(date +%s)
sessions=()
pids=()
for entry in "$@"; do
    session=${entry%%=*}
    command=${entry#*=}
    sessions+=("$session")
    rm -f "$folder/${name}_$session.rpt"
    ( export CHECK_NAME=$name REPORT=$folder/${name}_$session.rpt THREADS=$share
      eval "$command" ) > "$folder/${name}_$session.log" 2>&1 &
    pids+=($!)
done

statuses=()
for pid in "${pids[@]}"; do
    wait "$pid"
    statuses+=($?)
done
seconds=$(( $(date +%s) - start ))

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

verdict=0
first=""
for index in "${!sessions[@]}"; do
    session=${sessions[$index]}
    status=${statuses[$index]}
    report=$folder/${name}_$session.rpt
    result=$(grep -E "^$title CHECK (PASSED|FAILED|CANNOT RUN)" "$report" 2>/dev/null | tail -1)
    if [ -s "$report" ]; then
        grep -v -E "^$title CHECK " "$report"
    fi
    case "$status:$result" in
        0:*"CHECK PASSED"*) outcome=0 ;;
        1:*"CHECK FAILED"*) outcome=1 ;;
        *) outcome=2
           [ -n "$result" ] || result="$title CHECK CANNOT RUN: exit $status with no verdict, see $folder/${name}_$session.log"
           tail -5 "$folder/${name}_$session.log" | sed 's/^/    /' ;;
    esac
    [ $# -gt 1 ] && echo "session $session: ${result#"$title CHECK "}"
    if [ $outcome -gt $verdict ]; then
        verdict=$outcome
        first=${result#"$title CHECK "}
    fi
done

echo "${name}_seconds $seconds"
case $verdict in
    0) if [ $# -gt 1 ]; then echo "$title CHECK PASSED: sessions ${sessions[*]} passed"; else echo "$result"; fi ;;
    1) echo "$title CHECK FAILED: ${first#FAILED: }" ;;
    *) echo "$title CHECK CANNOT RUN: ${first#CANNOT RUN: }" ;;
esac
exit $verdict
