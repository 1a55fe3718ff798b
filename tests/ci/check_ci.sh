#!/usr/bin/env bash
# ======================================================================
# check_ci.sh  Control logic of make ci, run on stand-in steps
# ======================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Case runner
# check NAME STATUS FAIL MISS TEXT... runs make ci with the steps named in
# FAIL failing and those in MISS failing on a measured miss, and wants exit
# status STATUS (0, or 1 for any failure) and every TEXT in the output.
check() {
    local name=$1 want=$2 fail=$3 miss=$4
    shift 4
    local log=$work/$name.log
    local problems=()
    make --no-print-directory ci THREADS=15 CI_DIR="$work/$name" \
        CI_MAKE="make -s -f tests/ci/stand_in.mk FAIL='$fail' MISS='$miss' TRACE=$work/$name.trace" \
        > "$log" 2>&1
    local status=$?
    if (( want == 0 && status != 0 )) || (( want != 0 && status == 0 )); then
        problems+=("exit status $status")
    fi
    local text
    for text; do
        grep -qF -- "$text" "$log" || problems+=("no '$text'")
    done
    if (( ${#problems[@]} )); then
        echo "FAIL  $name: ${problems[*]}"
        sed 's/^/      /' "$log"
        failed=$(( failed + 1 ))
    else
        echo "PASS  $name"
        passed=$(( passed + 1 ))
    fi
}

# Overlap
# overlap NAME A B wants steps A and B of case NAME to have run at once
overlap() {
    local name=$1 first=$2 second=$3
    if awk -v a="$first" -v b="$second" '
        $1 == a && $2 == "start" { a_start = $3 } $1 == a && $2 == "end" { a_end = $3 }
        $1 == b && $2 == "start" { b_start = $3 } $1 == b && $2 == "end" { b_end = $3 }
        END { exit !(a_start < b_end && b_start < a_end) }' "$work/$name.trace"; then
        echo "PASS  $name: $first and $second overlap"
        passed=$(( passed + 1 ))
    else
        echo "FAIL  $name: $first and $second did not run at once"
        failed=$(( failed + 1 ))
    fi
}

# Cases
check open 0 "" "utilization-check" \
    "utilization-check: OPEN, listed in signoff/pending" \
    "signoff-ci: stand-in, THREADS=9" "equiv-final: stand-in, THREADS=8" \
    "ci: 13 passed, 0 failed"
overlap open signoff-ci place
overlap open early final
overlap open eco-margin equiv-final

check background 1 "xcheck" "utilization-check" \
    "==== xcheck FAILED" "==== equiv-final passed" \
    "ci: 12 passed, 1 failed" "ci: failed steps: xcheck"

check layout 1 "route-check equiv-final" "utilization-check" \
    "==== route-check FAILED" "==== equiv-final FAILED" "==== scan-shift passed" \
    "ci: 11 passed, 2 failed"

check floorplan 1 "floorplan-check" "utilization-check" \
    "==== floorplan-check FAILED" "ci: failed steps: floorplan-check"

check unlisted-miss 1 "" "floorplan-check utilization-check" \
    "==== floorplan-check FAILED" "ci: failed steps: floorplan-check"

check listed-crash 1 "utilization-check" "" \
    "utilization-check: listed in signoff/pending, but failed with no measured miss" \
    "ci: failed steps: utilization-check"

check placement 1 "place" "utilization-check" \
    "==== early FAILED: not run" "==== final FAILED: not run" \
    "==== equiv-final FAILED: not run" "==== signoff-ci passed" \
    "ci: 2 passed, 11 failed"

check listed 1 "" "" \
    "utilization-check: passes, remove its row from signoff/pending" \
    "ci: failed steps: utilization-check"

echo "check_ci: $passed passed, $failed failed"
(( failed == 0 ))
