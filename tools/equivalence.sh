#!/usr/bin/env bash
# ============================================================================
# equivalence.sh   Proves a level's final netlist equal to its RTL
# ============================================================================
# Usage: equivalence.sh TOP NETLIST WORKDIR LIB... -- RTL...
# The reference is written by gatesyn, the proof is eqcheck's, in functional
# mode (scan_en and test_mode held low, scan outputs left out). Only exit 0
# of eqcheck passes.
set -euo pipefail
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
gatesyn ref --top "$top" "${lib_args[@]}" --blackbox fakeregfile_128x64 \
    --remove-port scan_out -o "$work/in/reference.v" "${rtl[@]}" > "$work/ref.log" 2>&1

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
clock: ['core_clk']
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1500
JOB

cd "$work"
eqcheck --config job.yaml
