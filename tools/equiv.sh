#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv.sh
# Proves a netlist equal to the RTL
# ----------------------------------------------------------------------

set -euo pipefail

level=$1
top=$2
netlist=$3
hints=$4
clocks=$5
blackboxes=$6
shift 6
libraries=$EQUIV_LIBS

# The checker refuses inputs behind a link or in its own folder, so it runs
# in the real build folder with its inputs one folder below.
work=$(realpath -m "${EQUIV_WORK:-build/$level/equiv}")
rm -rf "$work"
mkdir -p "$work/in"

# Reference without the scan outputs, which the RTL ties low
ref_options=()
for box in $blackboxes; do
    ref_options+=(--blackbox "$box")
done
for lib in $libraries; do
    ref_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${ref_options[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# The same cut on a copy of the netlist: scan_out becomes an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");",
              text, count=1)
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

# Hints of the synthesis that wrote the netlist
cp -r "$hints" "$work/in/hints"

clock_list=$(printf "'%s', " $clocks)
lib_list=$(for lib in $libraries; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: ${THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Clock gates read as the enables of their registers, where one design
# gates a bank that the other loads through a multiplexer
if [ -n "${EQUIV_CLOCK_GATES:-}" ]; then
    echo "clock_gates: $EQUIV_CLOCK_GATES" >> "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
