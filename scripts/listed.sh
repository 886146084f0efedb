# ============================================================================
# listed.sh   Own checks whose misses signoff/pending may list
# ============================================================================

# The top's own mutant check passes, with every mutant killed or proved
# equivalent, or fails only on survivors that signoff/pending names in its
# top_mutants row. A mutant proved equivalent is no survivor.
mutants_listed() {
    local report=build/mutants-top/report.txt
    make mutants-top
    [ -s "$report" ] || { echo "no report $report"; return 1; }
    local verdict
    verdict=$(tail -1 "$report")
    echo "$verdict"
    case "$verdict" in
        "MUTANTS PASS "*) return 0 ;;
        "MUTANTS FAIL "*", 0 could not run")
            local row survivor survivors
            row=$(grep -E "^top_mutants " signoff/pending) || { echo "survivors not in signoff/pending"; return 1; }
            survivors=$(sed -n 's/^Survivors *//p' "$report")
            [ "$(wc -w <<< "$survivors")" = "$(sed -E 's/.* ([0-9]+) survived.*/\1/' <<< "$verdict")" ] \
                || { echo "the survivors named in $report do not match its verdict"; return 1; }
            for survivor in $survivors; do
                grep -qw -- "$survivor" <<< "$row" || { echo "survivor $survivor not named in signoff/pending"; return 1; }
            done
            echo "survivors listed in signoff/pending" ;;
        *) return 1 ;;
    esac
}

# Flat timing passes, or fails only on the setup or hold of all paths,
# with every path between registers met, while signoff/pending lists the
# ports' flat figures under flat_port_paths. Skew never passes this way.
flat_listed() {
    local summary=build/flat/flat_timing.summary
    make flat-top && return 0
    [ -s "$summary" ] || { echo "no summary $summary"; return 1; }
    if grep -E "^FAIL" "$summary" | grep -vqE "^FAIL  (setup|hold) "; then
        echo "a failure other than setup or hold"
        return 1
    fi
    awk '$1 ~ /^(func|shift)$/ && ($7 < 0 || $9 < 0) { bad = 1 } END { exit bad }' "$summary" \
        || { echo "a path between registers misses"; return 1; }
    grep -qE "^flat_port_paths " signoff/pending || { echo "port paths not in signoff/pending"; return 1; }
    echo "setup or hold of port paths fails, listed in signoff/pending"
}

# The router's markers and wiring faults, read from the checks that follow
# detailed routing (--route, both figures) and fill (--fill, markers only),
# must all be 0, or signoff/pending must list the level's routing. A
# report that is missing, lacks a figure or holds any other line fails.
routing_listed() {
    local level=$1
    shift
    local figures report total=0 count
    while [ $# -gt 0 ]; do
        case "$1" in
            --route) figures="wiring_faults router_markers" ;;
            --fill) figures="router_markers" ;;
            *) echo "unknown option $1"; return 1 ;;
        esac
        report=$2
        shift 2
        [ -s "$report" ] || { echo "no report $report"; return 1; }
        count=$(awk -v figures="$figures" '
            BEGIN { split(figures, names, " "); for (i in names) wanted[names[i]] = 0 }
            NF == 0 { next }
            NF != 2 || !($1 in wanted) || $2 !~ /^[0-9]+$/ || seen[$1]++ {
                print "unparsed line in " FILENAME ": " $0 > "/dev/stderr"; bad = 1; next
            }
            { sum += $2 }
            END {
                for (name in wanted) if (!(name in seen)) { print "no " name " in " FILENAME > "/dev/stderr"; bad = 1 }
                if (bad) exit 1
                print sum
            }' "$report") || return 1
        echo "$report: $(tr -s " \n" " " < "$report")"
        total=$((total + count))
    done
    [ "$total" -eq 0 ] && return 0
    grep -qE "^$level:routing" signoff/pending || { echo "$total router markers or wiring faults, not in signoff/pending"; return 1; }
    echo "$total router markers or wiring faults, listed in signoff/pending"
}
