#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/sram_fanin/cases
mkdir -p "$out"

# A patched copy of the RTL and a flop that the check must name.
check_case() {
    case=$1
    flop=$2
    copy=$out/$case
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    patch -s -p1 -d "$copy" < tests/cases/sram_fanin/$case.patch || {
        echo "could not apply $case.patch"; exit 1; }
    BUILD=$build sh scripts/sram_fanin.sh "$copy" "$case" > "$out/$case.txt"
    tail -3 "$out/$case.txt"
    if grep -q "^SRAM FANIN PASS" "$out/$case.txt"; then
        echo "sram_fanin passed $case"; exit 1
    fi
    grep -q "^SRAM FANIN FAIL: [0-9]* of [0-9]* flop cells" "$out/$case.txt" || {
        echo "$case: the check did not fail on the fan-in"; exit 1; }
    grep -q "^cleared asynchronously by the core reset: .*$flop" "$out/$case.txt" || {
        echo "$case: $flop was not named"; exit 1; }
}

# Route check's pending table write and lookup queue on the raw core reset
check_case async_route_logic "u_route.table_pending"
echo "sram_fanin failed every bad RTL copy as it must"
