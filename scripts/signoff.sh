#!/usr/bin/env bash
# ============================================================================
# signoff.sh   Release run: every level rebuilt, then judged
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}
OUT=build/release
mkdir -p "$OUT"
results=()
opened=0
failed=0

source scripts/listed.sh

# Each step ends as PASS, OPEN (a miss that signoff/pending lists) or FAIL.
record() {
    local name=$1 status=$2 seconds=$3
    results+=("$(printf '%-6s %-20s %6d s' "$status" "$name" "$seconds")")
    echo "${results[-1]}"
    case "$status" in
        OPEN) opened=$((opened + 1)) ;;
        FAIL) failed=$((failed + 1)) ;;
    esac
}

step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    if ! "$@" > "$log" 2>&1; then
        record "$name" FAIL $((SECONDS - start))
        tail -15 "$log" | sed 's/^/      /'
    elif grep -q "listed in signoff/pending" "$log"; then
        record "$name" OPEN $((SECONDS - start))
    else
        record "$name" PASS $((SECONDS - start))
    fi
}

# Only SIGNOFF PASS signs a level off, and OPEN means that every failure
# is listed in signoff/pending.
level() {
    local name=$1
    local log="$OUT/$name.log"
    local start=$SECONDS
    signoff run "signoff/$name.toml" -j "$JOBS" $SIGNOFF_ARGS > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    case "$status:$verdict" in
        "0:SIGNOFF PASS"*) record "$name" PASS $((SECONDS - start)) ;;
        "0:SIGNOFF OPEN"*) record "$name" OPEN $((SECONDS - start)) ;;
        *)                 record "$name" FAIL $((SECONDS - start)) ;;
    esac
    grep -E '^(FAIL|OPEN) ' "$log" | sed 's/^/      /'
}

# ----------------------------------------------------------------------------
# Layout of both levels
# ----------------------------------------------------------------------------
step layout_bank make route-bank views-bank gds-bank
step layout_top make route-top gds-top

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
# The top's levels check reads every report under build/signoff, so the
# tree holds only this run's.
rm -rf build/signoff
level hme_bank
level hme_top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
step gate_checks make gate-checks
step mutants_top mutants_listed
step prove_bist_enable make prove-bist-enable
step prove_ref_order make prove-ref-order
step flat_timing flat_listed
step figures make figures
step equivalence_bank make equivalence-bank

echo
printf '%s\n' "${results[@]}" > "$OUT/summary.txt"
if [ $failed -gt 0 ]; then
    verdict="RELEASE FAIL: $failed failed, $opened open of ${#results[@]} steps"
elif [ $opened -gt 0 ]; then
    verdict="RELEASE OPEN: $opened of ${#results[@]} steps open, listed in signoff/pending"
else
    verdict="RELEASE PASS: ${#results[@]} steps"
fi
echo "$verdict" | tee -a "$OUT/summary.txt"
[ $failed -eq 0 ] && [ $opened -eq 0 ]
