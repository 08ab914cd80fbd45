#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stage_messages.sh
# Summary lines of a stage's tool log
# ----------------------------------------------------------------------

set -euo pipefail

stage=$1
log=$2

fail() {
    echo "stage_messages.sh: $stage: $1 in $log" >&2
    exit 1
}

case $stage in

    # Synthesis
    synth)
        grep -h 'FLOW-040\|SEQ-011' "$log" || fail "no cell or register count"
        ;;

    # Global route: the total row of the last congestion report, whose
    # last column (overflow) must be 0, and the tightest area
    global_route)
        total=$(sed -n '/GRT-0096/,/^Total/p' "$log" | grep '^Total' | tail -1) || true
        [ -n "$total" ] || fail "no total row of the final congestion report"
        grep -h 'GRT-0096' "$log" | tail -1
        echo "$total"
        grep -h 'GRT-9011' "$log" | tail -1 || true
        [ "${total##* }" = 0 ] || fail "overflow left after global route"
        ;;

    # Detailed route: the last violation count, which must be 0, and the
    # antenna counts
    detail_route)
        count=$(grep -h 'DRT-0199' "$log" | tail -1) || fail "no violation count of the router"
        grep -q 'DRT-0198' "$log" || fail "no end of detailed routing"
        echo "$count"
        grep -h 'ANT-000[12]' "$log" | tail -2 || fail "no antenna count"
        [ "${count##*= }" = "0." ] || fail "violations left after detailed routing"
        ;;

    *)
        echo "stage_messages.sh: unknown stage $stage" >&2
        exit 2
        ;;
esac
