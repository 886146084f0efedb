#!/usr/bin/env bash
# ============================================================================
# boundary_equivalence.sh   Proves a mutated boundary equal to the original
# ============================================================================
# Usage: boundary_equivalence.sh WORKDIR RESET GOLDEN_TOP CANDIDATE_TOP LIB... \
#        -- GOLDEN_RTL... -- CANDIDATE_RTL...
# gatesyn writes the original as the reference and synthesizes the mutated
# copy. --keep-power-up keeps a register without reset that synthesis finds
# constant free at power-up, as in the reference, or eqcheck reports that
# power-up as a difference. eqcheck compares them in mode reset (both from
# a reset of RESET held low for 4 clk ticks, registers free). The exit
# status is eqcheck's: 0 equivalent, 1 a difference, anything else no answer.
set -uo pipefail
work=$1 reset=$2 golden_top=$3 candidate_top=$4
shift 4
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
mkdir -p "$work/in/net"
lib_args=()
libraries=""
for lib in "${libs[@]}"; do
    name=$(basename "${lib%.gz}")
    case "$lib" in
        *.gz) gunzip -c "$lib" > "$work/in/$name" ;;
        *) cp "$lib" "$work/in/" ;;
    esac
    lib_args+=(--lib "$work/in/$name")
    libraries="$libraries${libraries:+, }'in/$name'"
done

gatesyn ref --top "$golden_top" "${lib_args[@]}" -o "$work/in/reference.v" "${golden[@]}" \
    > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 5; }
gatesyn --top "$candidate_top" "${lib_args[@]}" --threads 2 --same-polarity --keep-power-up \
    -o "$work/in/net/candidate.v" "${candidate[@]}" > "$work/synth.log" 2>&1 \
    || { tail -5 "$work/synth.log"; exit 5; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/net/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$libraries]
mode: reset
reset: {$reset: 0}
reset_cycles: 4
golden_x: free
coarse_cells: true
clock: ['clk']
threads: 2
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
budget_wall_s: 600
JOB

cd "$work"
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
grep -h "Verdict" eqcheck.log | tail -1 | cut -c1-240
exit $status
