#!/usr/bin/env bash
# ----------------------------------------------------------------------
# equiv_mutant.sh
# Proves a mutated RTL equal to the original at the ports
# ----------------------------------------------------------------------

set -euo pipefail

level=$1
top=$2
patch_file=$(realpath "$3")
clocks=$4
resets=$5
constants=$6
blackboxes=$7
shift 7
libraries=$EQUIV_LIBS
budget=${EQUIV_BUDGET_S:-600}
name=$(basename "$patch_file" .patch)

# The checker refuses inputs behind a link or in its own folder, so it runs
# in the real build folder with its inputs one folder below.
work=$(realpath -m "build/$level/mutant_equiv/$name")
rm -rf "$work"
mkdir -p "$work/in" "$work/source"

# Mutated copy of the sources
for file in "$@"; do
    mkdir -p "$work/source/$(dirname "$file")"
    cp "$file" "$work/source/$file"
done
(cd "$work/source" && patch -s -p1 < "$patch_file")

# Reference from the original RTL, without the scan outputs
ref_options=()
for box in $blackboxes; do
    ref_options+=(--blackbox "$box")
done
for lib in $libraries; do
    ref_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${ref_options[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# Candidate: the mutated RTL through the project's synthesis script
mutated=()
for file in "$@"; do
    mutated+=("$work/source/$file")
done
SYNTH_TOP=$top SYNTH_OUT_DIR=$work/synth SYNTH_SOURCES="${mutated[*]}" SYNTH_LIBS="$libraries" \
SYNTH_LEFS="$TECH_LEF $CELL_LEFS" SYNTH_DONT_USE="$DONT_USE" SYNTH_THREADS=${THREADS:-4} \
SYNTH_BLACKBOXES="$blackboxes" SYNTH_SDC=$SYNTH_SDC SYNTH_INCLUDE_DIRS="$(for file in "${mutated[@]}"; do dirname "$file"; done | sort -u)" \
    gatesyn --run-record "$work/synth.run.json" tools/synth.tcl > "$work/synth.log" 2>&1

python3 - "$work/synth/synth.v" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(module\s+\w+\s*\()([^;]*)\);",
              lambda m: m.group(1) + ",".join(p for p in m.group(2).split(",") if p.strip() != "scan_out") + ");",
              text, count=1)
text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$work/synth/stages" "$work/in/stages"

golden_x=free
if grep -q '^x ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Free registers, both designs judged from the end of the reset
clock_list=$(printf "'%s', " $clocks)
lib_list=$(printf "'%s', " $libraries)
reset_map=$(printf "%s: 0, " $resets)
constant_map=$(printf "%s: 0, " $constants)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {${reset_map%, }}
reset_cycles: 8
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {${constant_map%, }}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

cd "$work"
eqcheck --config job.yaml
