#!/usr/bin/env bash
# ============================================================================
# ci.sh   Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
OUT=build/ci
mkdir -p "$OUT"
rm -f "$OUT"/*.result
passed=0
failed=0
failures=()

# An interrupt also ends the steps that run in the background.
trap 'trap - INT TERM; kill 0' INT TERM

# Steps run side by side, so each one leaves its result in a file of its
# own, and show prints the results in the order of this script.
step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    rm -f "$OUT/$name.result"
    if "$@" > "$log" 2>&1; then
        echo "PASS $((SECONDS - start))" > "$OUT/$name.result"
    else
        echo "FAIL $((SECONDS - start))" > "$OUT/$name.result"
    fi
}

show() {
    local name status seconds log
    for name in "$@"; do
        log="$OUT/$name.log"
        status=FAIL
        seconds=0
        [ -s "$OUT/$name.result" ] && read -r status seconds < "$OUT/$name.result"
        if [ "$status" = PASS ]; then
            passed=$((passed + 1))
            echo "PASS  $name ($seconds s)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "FAIL  $name ($seconds s), last lines of $log:"
            tail -15 "$log" 2>/dev/null | sed 's/^/      /'
        fi
    done
}

# A verdict of the sign-off command passes only as PASS, OPEN or PARTIAL.
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log.out" 2>&1
    local status=$?
    cat "$log.out"
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.out" && [ $status -eq 0 ]
}

# Negative slack in the flow's final report fails unless signoff/pending
# lists the level's slack.
slack_listed() {
    local level=$1 summary=$2
    [ -s "$summary" ] || { echo "no summary $summary"; return 1; }
    cat "$summary"
    if awk '$1 ~ /^(wns_ps|hold_ps)$/ && $2 < 0 { bad = 1 } END { exit bad ? 0 : 1 }' "$summary"; then
        grep -qE "^$level:slack" signoff/pending || { echo "negative slack not in signoff/pending"; return 1; }
        echo "negative slack, listed in signoff/pending"
    fi
}

source scripts/listed.sh

# Negative run: the release run must stop at its start, with its plain
# message, when the disk holds less than it asks for.
release_space_stops() {
    local log="$OUT/release_space.out"
    MIN_FREE_GB=1000000 bash scripts/signoff.sh > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -ne 0 ] && grep -q "^RELEASE STOPPED: .* GB free under" "$log" && [ "$(wc -l < "$log")" -eq 1 ]
}

# Negative run: the floorplan check must fail on a DEF with one macro flipped.
flipped_macro_fails() {
    local def=$1
    shift
    sed '0,/fakeregfile_128x64 + \(PLACED\|FIXED\|FIRM\)\(.*\) N ;/s//fakeregfile_128x64 + \1\2 FN ;/' \
        "$def" > "$OUT/flipped.def"
    grep -q "fakeregfile_128x64 + .* FN ;" "$OUT/flipped.def" || return 1
    ! python3 scripts/check_floorplan.py bank "$OUT/flipped.def" "$@"
}

# Negative run: the routing check must fail on a copy of the bank's fill
# report with one router marker, and on a copy of its route report without
# the wiring faults.
routing_fails() {
    local reports=build/hme_bank/reports copies=$OUT/routing_negative
    mkdir -p "$copies"
    sed 's/^router_markers .*/router_markers    1/' "$reports/6_1_fill.route_checks" > "$copies/marker.route_checks"
    grep -v '^wiring_faults' "$reports/5_2_route.route_checks" > "$copies/no_faults.route_checks"
    grep -qx "router_markers    1" "$copies/marker.route_checks" || return 1
    grep -q "^router_markers" "$copies/no_faults.route_checks" || return 1

    routing_listed hme_bank --route "$reports/5_2_route.route_checks" \
        --fill "$copies/marker.route_checks" > "$copies/marker.out" 2>&1
    local status=$?
    cat "$copies/marker.out"
    [ $status -ne 0 ] && grep -q "^1 router markers or wiring faults, not in signoff/pending" "$copies/marker.out" \
        || { echo "the marker passed"; return 1; }

    routing_listed hme_bank --route "$copies/no_faults.route_checks" \
        --fill "$reports/6_1_fill.route_checks" > "$copies/no_faults.out" 2>&1
    status=$?
    cat "$copies/no_faults.out"
    [ $status -ne 0 ] && grep -q "^no wiring_faults in " "$copies/no_faults.out" \
        || { echo "the missing figure passed"; return 1; }
    echo "routing check failed on both copies"
}

# Negative run: the early sign-off of the stitched bank must fail on a copy
# of its functional constraints with two exceptions added, one from a pin
# that does not exist and one between scan ports that only registers join.
early_unmatched_fails() {
    local def=$1 copies=$OUT/early_negative
    rm -rf "$copies"
    mkdir -p "$copies"
    cp constraints/hme_bank.func.sdc "$copies/hme_bank.func.sdc"
    cat >> "$copies/hme_bank.func.sdc" <<'SDC'

# Hold from a register that the bank lacks
set_false_path -hold -from [get_pins u_missing_reg/CLK]
# Scan input to scan output, with the chain's registers between them
set_false_path -setup -from [get_ports scan_in] -to [get_ports scan_out]
SDC
    sed "s|\"constraints/hme_bank.func.sdc\"|\"$copies/hme_bank.func.sdc\"|" signoff/hme_bank.toml \
        > "$copies/hme_bank.toml"
    grep -q "\"$copies/hme_bank.func.sdc\"" "$copies/hme_bank.toml" || return 1
    if signoff_step "$copies/early" "$copies/hme_bank.toml" -j "$JOBS" --early "$def" \
        --out build/signoff/ci-hme_bank-early-negative; then
        echo "the early sign-off passed both exceptions"
        return 1
    fi
    grep -E "^ +fail read/func: .*'u_missing_reg/CLK' not found" "$copies/early.out" \
        && grep -E "^ +fail paths: 2 of .* match no path" "$copies/early.out"
}

# ----------------------------------------------------------------------------
# Reference model and function, beside the flow
# ----------------------------------------------------------------------------
# The function lane takes JOBS threads and the flow lane the layout's 8,
# the count at which the layout repeats exactly.
{
    step model_tests python3 -m pytest -q tests
    step release_space release_space_stops
    step bench_seeds make bench-seeds
    step bench_seeds_negative make bench-seeds-negative
    step prove_survivors make prove-survivor-18 prove-survivor-24 prove-survivor-94 prove-survivor-105
    step prove_survivors_negative make prove-survivor-18-negative prove-survivor-24-negative \
        prove-survivor-94-negative prove-survivor-105-negative
    step function_bank signoff_step "$OUT/function_bank" signoff/hme_bank.toml -j "$JOBS" \
        --only lock,design,bench,mutants --out build/signoff/ci-hme_bank-function
    step function_top signoff_step "$OUT/function_top" signoff/hme_top.toml -j "$JOBS" \
        --only lock,design,bench --out build/signoff/ci-hme_top-function
} &

# ----------------------------------------------------------------------------
# Flow at full size
# ----------------------------------------------------------------------------
# The top reads the bank's views, which make finds only when it starts, so
# each level gets a make call of its own.
{
    step flow_bank make route-bank views-bank gds-bank
    step flow_top make route-top gds-top
} &
wait
show model_tests release_space bench_seeds bench_seeds_negative prove_survivors prove_survivors_negative function_bank function_top flow_bank flow_top

# ----------------------------------------------------------------------------
# Checks of the layouts
# ----------------------------------------------------------------------------
# The early sign-off of both levels and the top's equivalence run in one
# lane and the own checks in another, while the file checks run here. The
# early sign-off reads the first DEF after the scan chains are stitched,
# because only there does it judge whether every exception matches a path.
BANK_DEF=build/hme_bank/3_3_dplace.def
TOP_DEF=build/hme_top/3_3_dplace.def
BANK_CHAINS_DEF=build/hme_bank/3_4_chains.def
TOP_CHAINS_DEF=build/hme_top/3_4_chains.def
KIT_LEFS=$(make -s print-lefs 2>/dev/null)

{
    step early_bank signoff_step "$OUT/early_bank" signoff/hme_bank.toml -j "$JOBS" \
        --early "$BANK_CHAINS_DEF" --out build/signoff/ci-hme_bank-early
    step early_top signoff_step "$OUT/early_top" signoff/hme_top.toml -j "$JOBS" \
        --early "$TOP_CHAINS_DEF" --out build/signoff/ci-hme_top-early
    step early_negative early_unmatched_fails "$BANK_CHAINS_DEF"
    step equivalence_top make equivalence-top
    step equivalence_top_negative make equivalence-top-negative
} &

# Own checks on the final netlists and layouts, and the equivalence of the
# last netlist
{
    step gate_checks make scan-flush reset-x bist-gate
    step mutants_top mutants_listed
    step mutants_top_negative make mutants-top-negative
    step prove_bist_enable make prove-bist-enable
    step prove_bist_enable_negative make prove-bist-enable-negative
    step prove_equiv_negative make prove-equiv-seq_probe_bist-negative \
        prove-equiv-ref_group_order-negative
    step flat_timing flat_listed
    step figures make figures
    step equivalence_bank make equivalence-bank
} &

step slack_bank slack_listed hme_bank build/hme_bank/reports/6_2_final.summary
step slack_top slack_listed hme_top build/hme_top/reports/6_2_final.summary
step slack_top_slow slack_listed hme_top build/hme_top/reports/6_3_slow.summary
step slack_top_fast slack_listed hme_top build/hme_top/reports/6_3_fast.summary

# Router markers and wiring faults of every routing stage and of the fill
BANK_REPORTS=build/hme_bank/reports
TOP_REPORTS=build/hme_top/reports
step routing_bank routing_listed hme_bank \
    --route $BANK_REPORTS/5_2_route.route_checks --fill $BANK_REPORTS/6_1_fill.route_checks
step routing_top routing_listed hme_top \
    --route $TOP_REPORTS/5_2_route.route_checks --route $TOP_REPORTS/5_3_eco.route_checks \
    --route $TOP_REPORTS/5_4_hold.route_checks --route $TOP_REPORTS/5_5_setup.route_checks \
    --route $TOP_REPORTS/5_6_balance.route_checks --fill $TOP_REPORTS/6_1_fill.route_checks
step routing_negative routing_fails

step floorplan_bank python3 scripts/check_floorplan.py bank "$BANK_DEF" $KIT_LEFS \
    --settings flow/bank/settings.tcl
step floorplan_bank_flipped flipped_macro_fails "$BANK_DEF" $KIT_LEFS
step floorplan_top python3 scripts/check_floorplan.py top "$TOP_DEF" $KIT_LEFS build/hme_bank/views/hme_bank.lef \
    --settings flow/top/settings.tcl
wait
show slack_bank slack_top slack_top_slow slack_top_fast routing_bank routing_top routing_negative \
    early_bank early_top early_negative \
    floorplan_bank floorplan_bank_flipped floorplan_top \
    gate_checks mutants_top mutants_top_negative prove_bist_enable prove_bist_enable_negative \
    prove_equiv_negative flat_timing figures equivalence_bank equivalence_top equivalence_top_negative

echo
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
