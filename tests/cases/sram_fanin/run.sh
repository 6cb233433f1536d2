#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/sram_fanin/cases
mkdir -p "$out"

# A patched copy of the RTL and a line that the check must print for it.
check_case() {
    case=$1
    expected=$2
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
    grep -q "^$expected" "$out/$case.txt" || {
        echo "$case: missing '$expected'"; exit 1; }
}

# Route check's pending table write and lookup queue on the raw core reset
check_case async_route_logic "cleared asynchronously by the core reset: .*u_route.table_pending"

# The logic's reset taken from the raw core reset, as mutant 13 of the top's
# sign-off draws it, which the bench cannot tell apart
check_case logic_reset_raw "core_reset output that follows the core reset ungated: u_port3.u_reset_sync.logic_rst_n"
echo "sram_fanin failed every bad RTL copy as it must"
