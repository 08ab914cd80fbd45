#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_stamps.sh
# Stage stamps on a copy of the partition's plan stage
# ----------------------------------------------------------------------

# check_stamps.sh WORK [OPTION...]
# The options go to the plan's stamp alone. Exit 0 when every step
# behaves, 1 when one does not, 2 when the check cannot run.

set -uo pipefail

work=$(realpath -m "$1")
shift
stamp_options=("$@")
python=${PYTHON:-python3}
plan=build/tributary/plan.tcl
stamp=build/tributary/stamps/plan.hash

cannot_run() {
    echo "stamp check: cannot run: $*"
    exit 2
}

fail() {
    echo "stamp check: FAIL ($*)"
    exit 1
}

date_of() {
    stat -c %y "$work/tree/$1"
}

# Make runs on the copy without the caller's flags
run_make() {
    (cd "$work/tree" && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory \
        -f Makefile -f ../plan_stamp.mk "$@" $plan)
}

# Exit of make -q in status: 0 when nothing is to be done, 1 when the plan
# would run
question() {
    status=0
    run_make -q "$@" > "$work/question.log" 2>&1 || status=$?
    [ $status -le 1 ] || { cat "$work/question.log"; cannot_run "make -q ended with exit $status"; }
}

# The plan once, and in result whether it was written again
remake() {
    local before
    before=$(date_of $plan)
    run_make "$@" > "$work/make.log" 2>&1 || { cat "$work/make.log"; cannot_run "make ended with an error"; }
    if [ "$before" = "$(date_of $plan)" ]; then result=kept; else result=rewritten; fi
}

# ----------------------------------------------------------------------
# Copy of the checkout beside a build folder of its own
# ----------------------------------------------------------------------

# Synthesis is taken with its stamps and dates, so that it stays as it is
synthesis=(synth.v ungated/synth.v gate_exclusions.txt stamps/synth_ungated.hash stamps/gate_exclusions.hash
           stamps/synth.hash)
rm -rf "$work"
mkdir -p "$work/tree/build/tributary/logs" || cannot_run "no folder $work"
cp -r Makefile tools flow macros scripts constraints rtl "$work/tree/" || cannot_run "copy failed"
(cd build/tributary && cp -a --parents "${synthesis[@]}" "$work/tree/build/tributary/") \
    || cannot_run "no synthesis in build/tributary"
echo "build/tributary/stamps/plan.hash: STAMP = \$(PYTHON) scripts/stage_stamp.py ${stamp_options[*]}" \
    > "$work/plan_stamp.mk"

run_make > "$work/make.log" 2>&1 || { cat "$work/make.log"; cannot_run "the first plan ended with an error"; }
[ -f "$work/tree/$plan" ] && [ -f "$work/tree/$stamp" ] || cannot_run "the first plan left no plan or no stamp"
grep -q "^sha256 [0-9a-f]\{64\}$" <(head -1 "$work/tree/$stamp") || cannot_run "the stamp has no hash line"

# ----------------------------------------------------------------------
# Every source laid anew, as in a new checkout
# ----------------------------------------------------------------------

find "$work/tree" -path "$work/tree/build" -prune -o -type f -exec touch {} +
stamp_date=$(date_of $stamp)
question
[ "$status" = 0 ] || fail "make -q after every source was touched: exit $status"
remake
[ "$result" = kept ] || fail "the plan was made again after every source was touched"
[ "$(date_of $stamp)" = "$stamp_date" ] || fail "the stamp was written again after every source was touched"
echo "stamp check: every source touched: make -q exit 0, plan and stamp kept"

# ----------------------------------------------------------------------
# A line added to one input
# ----------------------------------------------------------------------

echo "# stamp check" >> "$work/tree/flow/floorplan.py"
question
[ "$status" = 1 ] || fail "make -q after a line was added to flow/floorplan.py: exit $status"
remake
[ "$result" = rewritten ] || fail "the plan was kept after a line was added to flow/floorplan.py"
grep -q "changed flow/floorplan.py" "$work/question.log" || fail "the stamp did not name flow/floorplan.py"
changed=$(grep -m1 "^stamp" "$work/question.log")
question
[ "$status" = 0 ] || fail "make -q after the plan was made again: exit $status"
echo "stamp check: a line added to flow/floorplan.py: $changed, plan made again, then make -q exit 0"

# ----------------------------------------------------------------------
# A setting changed on the command line
# ----------------------------------------------------------------------

remake PYTHON="$python -B"
[ "$result" = rewritten ] || fail "the plan was kept after PYTHON was changed"
question PYTHON="$python -B"
[ "$status" = 0 ] || fail "make -q with the same setting again: exit $status"
printed=$(run_make -n PYTHON="$python -B" 2>&1)
[ "$printed" = "make: '$plan' is up to date." ] || fail "make -n printed more than the plan's state: $printed"
echo "stamp check: PYTHON changed on the command line: $(grep -m1 "^stamp" "$work/make.log"), plan made again, then make -q exit 0 and make -n silent"

echo "stamp check: PASS"
