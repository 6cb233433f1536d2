#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/checks/cases/four_state
mkdir -p "$out"

# A patched copy of the RTL, and the FAIL line that the check must print
# for it.
check_case() {
    case=$1
    expected=$2
    copy=$out/$case
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    patch -s -p1 -d "$copy" < tests/cases/four_state/$case.patch || {
        echo "could not apply $case.patch"; exit 1; }
    BUILD=$build sh scripts/four_state.sh "$copy" "$case"
    if [ $? -eq 0 ]; then
        echo "four_state passed $case"; exit 1
    fi
    grep -q "^FAIL.*$expected" "$build/checks/four_state/$case/sim.log" || {
        echo "$case: missing $expected"; exit 1; }
}

# Route credits with no reset are unknown from power-up, and the first
# arrival makes the completion and route requests unknown.
check_case route_credit_without_reset "cpl_out_valid is unknown"
echo "four_state failed every bad RTL copy as it must"
