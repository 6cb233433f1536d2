#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/tests/floorplan
mkdir -p "$out"

# A bad database of a level, and the FAIL lines that the check must print
# for it.
check_case() {
    level=$1
    case=$2
    shift 2
    DATABASE=$build/$level/placed.odb OUTPUT=$out/$case.odb \
        openroad -no_init -no_splash -exit -threads 1 tests/cases/floorplan/$case.tcl > "$out/$case.build.log" 2>&1 || {
        echo "could not build the bad database $case"; exit 1; }
    LEVEL=$level DATABASE=$out/$case.odb \
        openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl > "$out/$case.log" 2>&1
    status=$?
    grep "^FAIL" "$out/$case.log"
    if [ $status -eq 0 ]; then
        echo "check_floorplan passed $case"; exit 1
    fi
    for expected in "$@"; do
        grep -q "^$expected" "$out/$case.log" || { echo "$case: missing $expected"; exit 1; }
    done
}

check_case port_engine mirrored_sram "FAIL orientation:" "FAIL keepout:"
check_case port_engine short_core "FAIL outline"
check_case ntg_top cell_in_channel "FAIL plain_channels"
check_case ntg_top cell_in_band "FAIL south_band"
echo "check_floorplan failed every bad database as it must"
