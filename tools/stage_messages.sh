#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stage_messages.sh
# Summary lines of a stage's tool log
# ----------------------------------------------------------------------

set -euo pipefail

stage=$1
log=$2

# Message codes by stage, and how many of the last matches to print
case $stage in
    synth)        pattern='FLOW-040\|SEQ-011';    count= ;;
    global_route) pattern='GRT-0096\|overflow';   count=3 ;;
    detail_route) pattern='DRT-0199\|violations'; count=2 ;;
    *)            echo "stage_messages.sh: unknown stage $stage" >&2; exit 2 ;;
esac

# A log without any of them fails the stage
if [ -z "$count" ]; then
    grep -h "$pattern" "$log"
else
    grep -h "$pattern" "$log" | tail -"$count"
fi
