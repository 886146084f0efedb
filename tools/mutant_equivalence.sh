#!/usr/bin/env bash
# ============================================================================
# mutant_equivalence.sh   Proves a mutated RTL copy equal to another
# ============================================================================
# Usage: mutant_equivalence.sh WORKDIR GOLDEN_TOP CANDIDATE_TOP CLOCK RESET
#          CONSTANTS LIB... -- GOLDEN_RTL... -- CANDIDATE_RTL...
# RESET is name=value and CONSTANTS a comma list of name=value, or "none".
# gatesyn writes the golden side as the reference and synthesizes the
# candidate side, and eqcheck compares them from a reset of RESET_CYCLES
# clock ticks (1). Registers are free, so a register of the candidate may
# hold the complement of the golden's. KEEP_POWER_UP=1 keeps a register
# without reset that synthesis finds constant free at power-up, as in the
# reference, where eqcheck would otherwise report that power-up as a
# difference. The exit code is eqcheck's own, and THREADS sets the thread
# count (4).
set -uo pipefail
work=$1 golden_top=$2 candidate_top=$3 clock=$4 reset=$5 constants=$6
shift 6
libs=()
while [ "$1" != "--" ]; do libs+=("$1"); shift; done
shift
golden=()
while [ "$1" != "--" ]; do golden+=("$1"); shift; done
shift
candidate=("$@")

# eqcheck refuses inputs in its own folder and paths through links
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
lib_args=()
libraries=""
for lib in "${libs[@]}"; do
    name=$(basename "${lib%.gz}")
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
        *) cp "$lib" "$work/in/$name" ;;
    esac
    lib_args+=(--lib "$work/in/$name")
    libraries="$libraries${libraries:+, }'in/$name'"
done

# Golden reference and candidate netlist
gatesyn ref --top "$golden_top" "${lib_args[@]}" --findings "$work/in/reference.findings" \
    -o "$work/in/reference.v" "${golden[@]}" > "$work/ref.log" 2>&1 \
    || { tail -5 "$work/ref.log"; exit 5; }
power_up=()
[ "${KEEP_POWER_UP:-0}" = 1 ] && power_up=(--keep-power-up)
gatesyn --top "$candidate_top" "${lib_args[@]}" --threads "${THREADS:-4}" --same-polarity "${power_up[@]}" \
    -o "$work/in/netlist.v" "${candidate[@]}" > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; exit 5; }

constant_map=""
if [ "$constants" != "none" ]; then
    constant_map="constants: {$(echo "$constants" | sed 's/=/: /g; s/,/, /g')}"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$libraries]
mode: reset
reset: {${reset%%=*}: ${reset#*=}}
reset_cycles: ${RESET_CYCLES:-1}
golden_x: free
coarse_cells: true
clock: ['$clock']
$constant_map
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
threads: ${THREADS:-4}
budget_wall_s: 600
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep "Verdict:" eqcheck.out | tail -1

# A difference is kept as waves, and the report names its port and frame
if [ $status -eq 1 ]; then
    test -s difference.vcd || { echo "no waves of the difference"; exit 5; }
    grep -o '"why": *"[^"]*"' report.json
fi
exit $status
