#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/sram_edges/cases
mkdir -p "$out"

# A patched copy of the RTL, the macro whose inputs must be seen to change
# between edges, and the failure that the check must report for it.
check_case() {
    case=$1
    macro=$2
    expected=$3
    copy=$out/$case
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r rtl "$copy/rtl"
    patch -s -p1 -d "$copy" < tests/cases/sram_edges/$case.patch || {
        echo "could not apply $case.patch"; exit 1; }
    BUILD=$build sh scripts/sram_edges.sh "$copy" "$case" | tee "$out/$case.txt"
    if grep -q "^SRAM EDGES PASS" "$out/$case.txt"; then
        echo "sram_edges passed $case"; exit 1
    fi
    grep -q "^SRAM EDGES FAIL $case: $expected" "$out/$case.txt" || {
        echo "$case: the check did not fail with '$expected'"; exit 1; }
    grep -q "^BENCH FAIL SRAM input changed between clock edges.* in $macro\.u_edges$" \
        "$build/sram_edges/$case/reset_race.log" || {
        echo "$case: reset_race reported no change between edges in $macro"; exit 1; }
}

# The route table's input flops cleared by the asynchronous core reset change
# the macro's inputs at each reset asserted between edges.
check_case async_sram_inputs ntg_tb.dut.u_route.u_table.u_macro "reset_race: [0-9]* input changes between clock edges"
echo "sram_edges failed every bad RTL copy as it must"
