#!/usr/bin/env bash
# ============================================================================
# equivalence.sh   Proves a level's final netlist equal to its RTL
# ============================================================================
# Usage: equivalence.sh TOP NETLIST WORKDIR LIB... -- RTL...
# The reference is written by gatesyn, the proof is eqcheck's, in functional
# mode (scan_en and test_mode held low, scan outputs left out). Only exit 0
# of eqcheck passes. Any fault before eqcheck ends the script with 5, so
# that exit 1 is only ever eqcheck's difference. CLOCKS and BOXES name the
# clocks and the black boxes, which are compared at their pins, HINTS a
# folder of gatesyn's write_hints, and EQUIV_THREADS pins eqcheck's threads.
set -euo pipefail
trap 'exit 5' ERR
clocks=(${CLOCKS:-core_clk})
boxes=(${BOXES:-fakeregfile_128x64})
top=$1 netlist=$2 work=$3
shift 3
libs=()
while [ "$1" != "--" ]; do libs+=("$1"); shift; done
shift
rtl=("$@")

# eqcheck refuses inputs in its own folder and paths through links
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
lib_args=()
for lib in "${libs[@]}"; do
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/$(basename "${lib%.gz}")" ;;
        *) cp "$lib" "$work/in/" ;;
    esac
    lib_args+=(--lib "$work/in/$(basename "${lib%.gz}")")
done
box_args=()
for box in "${boxes[@]}"; do
    box_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" \
    --remove-port scan_out -o "$work/in/reference.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { echo "no reference, see $work/ref.log"; exit 5; }

# The netlist's scan outputs become inner wires, as the reference lacks them
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.DOTALL)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("scan_out declaration not found")
open(sys.argv[2], "w").write(text)
PYTHON

libraries=""
for lib in "${libs[@]}"; do
    libraries="$libraries${libraries:+, }'in/$(basename "${lib%.gz}")'"
done
clock_list=""
for clock in "${clocks[@]}"; do
    clock_list="$clock_list${clock_list:+, }'$clock'"
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1500
JOB
if [ -n "${EQUIV_THREADS:-}" ]; then
    echo "threads: $EQUIV_THREADS" >> "$work/job.yaml"
fi

# With several clocks the guard against pulses is off, so glitches and
# crossings are left to the timing and crossing checks.
if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# Hints guide the search and prove nothing. Their file names the keys that
# the job must then carry (clock_gates: as_enables for inferred gates).
if [ -n "${HINTS:-}" ]; then
    cp -r "$HINTS" "$work/in/hints"
    sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" >> "$work/job.yaml"
    echo "hints: ['in/hints']" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
exit $status
