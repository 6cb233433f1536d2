#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/checks/cases/scan_shift
results=$build/checks/scan_shift
mkdir -p "$out"
missed=0

miss() {
    echo "case $1: $2"
    missed=$((missed + 1))
}

# expect CASE STATUS TEXT: the case's run must have failed, with TEXT in its reason
expect() {
    if [ "$2" -eq 0 ]; then
        miss "$1" "scan_shift passed it"
    elif ! grep -q "^FAIL" "$results/$1/result.txt" 2>/dev/null || ! grep -qF "$3" "$results/$1/result.txt"; then
        miss "$1" "no failure with \"$3\""
    else
        echo "case $1: failed as it must"
    fi
}

for file in netlist_port_engine/chains.txt netlist_ntg_top/chains.txt; do
    test -f "$results/$file" || { echo "no $results/$file, run make scan-shift first"; exit 1; }
done

# PARTITION
# The partition's netlist with the scan inputs of flops 100 and 400 of
# chain 3 swapped, which cuts flops 100 to 399 out of the chain into a loop.
# The chain map still comes from the database.
netlist=$results/netlist_port_engine
if tclsh tests/cases/scan_shift/swap_scan_inputs.tcl "$netlist/port_engine.v" "$netlist/chains.txt" \
    "$out/port_engine.v" 3 100 400; then
    BUILD=$build sh scripts/scan_shift.sh port_engine swapped "$out/port_engine.v"
    expect swapped $? "failures listed in"
    grep -q "^FAIL chain 3: scan_out" "$results/swapped/sim.log" || miss swapped "no scan_out mismatch on chain 3"
    grep -q "^FAIL chain 3: .* flops hold the wrong bit" "$results/swapped/sim.log" || miss swapped "no wrong flops on chain 3"
    if grep "^FAIL chain [^3]" "$results/swapped/sim.log"; then
        miss swapped "other chains failed too"
    fi
else
    miss swapped "could not build the swapped netlist"
fi

# TOP
# Each case is an edited copy of the placed top, and the trace must stop it
# before the simulation.
for name in partition_order top_loop segment_left_out lockup_removed; do
    CASE=$name DATABASE=$build/ntg_top/placed.odb CHAINS=$results/netlist_ntg_top/chains.txt OUTPUT=$out/$name.odb \
        timeout 300 openroad -no_init -no_splash -exit -threads 1 tests/cases/scan_shift/edit_top.tcl > "$out/$name.log" 2>&1 \
        || { tail -3 "$out/$name.log"; miss $name "could not edit the database"; continue; }
    grep -v "^\[\|^OpenROAD\|^$" "$out/$name.log"
    BUILD=$build sh scripts/scan_shift.sh ntg_top $name "$out/$name.odb"
    status=$?
    case $name in
        partition_order) expect $name $status "top chain 2 reaches u_port2 where u_port1 should come" ;;
        top_loop) expect $name $status "top chain 3 loops back to " ;;
        segment_left_out) expect $name $status "top chain 6 has no top flop" ;;
        lockup_removed) expect $name $status "top chain 0 changes from clk to axi_aclk between" ;;
    esac
done

# TIME LIMIT
# A step that runs out of time fails the check. The real partition is given
# as a stand-in, so that the cut trace writes into the case's own folder.
SCAN_SHIFT_STEP_TIMEOUT=0.01 BUILD=$build sh scripts/scan_shift.sh port_engine time_limit "$build/port_engine/placed.odb"
expect time_limit $? "timed out after 0.01 s"

if [ $missed -ne 0 ]; then
    echo "scan_shift cases: $missed misses"
    exit 1
fi
echo "scan_shift cases: every case failed as it must"
