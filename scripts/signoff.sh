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

# ----------------------------------------------------------------------------
# Free space
# ----------------------------------------------------------------------------
# Run hme_release_5 left 20 GB under build/, and its first top sign-off
# ended on a full disk. The run stops before it starts with less than one
# and a half times that free, leaving room for the temporary files that the
# sign-off command removes as it goes.
MIN_FREE_GB=${MIN_FREE_GB:-30}
free_gb=$(df -P -BG "$OUT/." | awk 'NR == 2 { sub("G", "", $4); print $4 }')
if ! [[ "$free_gb" =~ ^[0-9]+$ ]]; then
    echo "RELEASE STOPPED: the free space under $OUT could not be read"
    exit 1
fi
if [ "$free_gb" -lt "$MIN_FREE_GB" ]; then
    echo "RELEASE STOPPED: $free_gb GB free under $OUT, and a release run needs $MIN_FREE_GB GB;" \
         "remove clones and build folders that no run reads"
    exit 1
fi
echo "free space: $free_gb GB under $OUT (at least $MIN_FREE_GB GB)"

results=()
opened=0
failed=0

source scripts/listed.sh

# An interrupt also ends the steps that run in the background.
trap 'trap - INT TERM; kill 0' INT TERM

# Each step ends as PASS, OPEN (a miss that signoff/pending lists) or FAIL.
# Steps run side by side, so each one leaves its result and the lines to
# quote in files of its own, and show prints them in the order of this
# script.
step() {
    local name=$1
    shift
    local log="$OUT/$name.log"
    local start=$SECONDS
    local status=PASS
    rm -f "$OUT/$name.result" "$OUT/$name.detail"
    if ! "$@" > "$log" 2>&1; then
        status=FAIL
        tail -15 "$log" | sed 's/^/      /' > "$OUT/$name.detail"
    elif grep -q "listed in signoff/pending" "$log"; then
        status=OPEN
    fi
    echo "$status $((SECONDS - start))" > "$OUT/$name.result"
}

# Only SIGNOFF PASS signs a level off, and OPEN means that every failure
# is listed in signoff/pending.
level() {
    local name=$1
    local log="$OUT/$name.log"
    local start=$SECONDS
    rm -f "$OUT/$name.result" "$OUT/$name.detail"
    signoff run "signoff/$name.toml" -j "$JOBS" $SIGNOFF_ARGS > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
    case "$status:$verdict" in
        "0:SIGNOFF PASS"*) status=PASS ;;
        "0:SIGNOFF OPEN"*) status=OPEN ;;
        *)                 status=FAIL ;;
    esac
    grep -E '^(FAIL|OPEN) ' "$log" | sed 's/^/      /' > "$OUT/$name.detail"
    echo "$status $((SECONDS - start))" > "$OUT/$name.result"
}

show() {
    local name status seconds
    for name in "$@"; do
        status=FAIL
        seconds=0
        [ -s "$OUT/$name.result" ] && read -r status seconds < "$OUT/$name.result"
        results+=("$(printf '%-6s %-20s %6d s' "$status" "$name" "$seconds")")
        echo "${results[-1]}"
        case "$status" in
            OPEN) opened=$((opened + 1)) ;;
            FAIL) failed=$((failed + 1)) ;;
        esac
        [ -f "$OUT/$name.detail" ] && cat "$OUT/$name.detail"
    done
}

# ----------------------------------------------------------------------------
# Layout of the bank
# ----------------------------------------------------------------------------
step layout_bank make route-bank views-bank gds-bank
show layout_bank

# ----------------------------------------------------------------------------
# Sign-off of the bank, beside the top's layout and the own checks
# ----------------------------------------------------------------------------
# The top's levels check reads every report under build/signoff, so the
# tree holds only this run's. Nothing else removes it while a level runs.
rm -rf build/signoff

# The top's layout reads only the bank's layout and views, and writes
# nothing that the bank's sign-off reads. The own checks read the layouts,
# the RTL and signoff/pending, and write only their own folders under
# build. They run here rather than beside the top's sign-off, whose
# gate-level runs take the most memory, since the gate checks' power
# simulations are as large. The sign-off command takes JOBS threads and the
# layout 8.
level hme_bank &
{
    step layout_top make route-top gds-top
    step gate_checks make gate-checks
    step mutants_top mutants_listed
    step prove_bist_enable make prove-bist-enable
    step flat_timing flat_listed
    step figures make figures
    step equivalence_bank make equivalence-bank
} &
wait
show layout_top hme_bank gate_checks mutants_top prove_bist_enable flat_timing \
    figures equivalence_bank

# ----------------------------------------------------------------------------
# Sign-off of the top
# ----------------------------------------------------------------------------
# The top's sign-off starts after the bank's, whose report its levels check
# reads.
level hme_top
show hme_top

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
