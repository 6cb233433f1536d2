#!/bin/sh
set -u
level=${1:?level}
name=${2:-$level}
stand_in=${3:-}
build=${BUILD:-build}
base=$build/checks/scan_shift
out=$base/$name
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "scan_shift $name: FAIL, $1"
    echo "FAIL $1" > "$out/result.txt"
    exit 1
}

# Every step has a time limit, and a step that reaches it fails the check.
# The traces and cell models take seconds, compiling and shifting the top a
# few minutes.
short_limit=${SCAN_SHIFT_STEP_TIMEOUT:-300}
limit=${SCAN_SHIFT_TIMEOUT:-1800}
step() {
    step_limit=$1
    step_name=$2
    step_log=$3
    shift 3
    timeout -k 10 "$step_limit" "$@" > "$step_log" 2>&1
    step_status=$?
    if [ $step_status -eq 124 ] || [ $step_status -eq 137 ]; then
        fail "$step_name timed out after $step_limit s"
    fi
    return $step_status
}

# NETLISTS AND CHAIN MAPS
# The top needs the partition's netlist and chain map as well. A stand-in
# database (third argument, .odb) is traced into the run's own folder, and a
# stand-in netlist (.v) replaces the level's netlist in the simulation.
start=$(date +%s)
netlist() {
    test -f "$2" || fail "no $2"
    mkdir -p "$3"
    step "$short_limit" "the trace of $1" "$3/netlist.log" \
        env LEVEL=$1 DATABASE=$2 OUTPUT=$3 PARTITION_CHAINS=$base/netlist_port_engine/chains.txt \
        openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift.tcl \
        || fail "$1 trace: $(sed -n 's/^Error: scan_shift\.tcl, [0-9]* //p' "$3/netlist.log" | head -1 | grep . || echo "no chain map, see $3/netlist.log")"
    grep "^RENAMED\|^chains of" "$3/netlist.log"
}
sources=""
if [ "$level" = ntg_top ]; then
    netlist port_engine "$build/port_engine/placed.odb" "$base/netlist_port_engine"
    sources=$base/netlist_port_engine/port_engine.v
fi
database=$build/$level/placed.odb
folder=$base/netlist_$level
case "$stand_in" in
    *.odb)
        database=$stand_in
        folder=$out/netlist ;;
esac
netlist "$level" "$database" "$folder"
case "$stand_in" in
    *.v) sources="$sources $stand_in" ;;
    *) sources="$sources $folder/$level.v" ;;
esac
cp "$folder/chains.svh" "$folder/chains.txt" "$out/"

# CELL MODELS
# Yosys writes the kit's cells from Liberty, without the clock gate, whose
# model is the project's own. The SRAMs are empty shells, since no scan path
# passes them.
step "$short_limit" "yosys on the cell library" "$out/cells.log" \
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    || fail "yosys could not read the cell library"
step "$short_limit" "yosys on the SRAM views" "$out/srams.log" \
    yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/srams.v" \
    || fail "yosys could not read the SRAM views"
grep -q "module sg13g2_sdfrbpq_1\b" "$out/cells.v" || fail "no model of sg13g2_sdfrbpq_1"
grep -q "module sg13g2_slgcp_1\b" "$out/cells.v" && fail "yosys wrote its own sg13g2_slgcp_1"

# SIMULATE
# Icarus keeps four states, so a floating scan input shows as unknown. The
# top is five times the partition and shifts five times as long, which
# takes Icarus about half an hour, so it runs in Verilator.
simulator=${SIMULATOR:-$([ "$level" = ntg_top ] && echo verilator || echo icarus)}
status=0
if [ "$simulator" = icarus ]; then
    step "$limit" "iverilog" "$out/compile.log" \
        iverilog -g2012 -I "$out" -s scan_shift_tb -o "$out/scan_shift.vvp" tests/scan_shift/scan_shift_tb.sv \
        "$out/cells.v" "$out/srams.v" tests/four_state/sg13g2_slgcp_1.v $sources \
        || { tail -20 "$out/compile.log"; fail "iverilog did not compile"; }
    step "$limit" "the simulation" "$out/sim.log" vvp -n "$out/scan_shift.vvp" || status=$?
else
    step "$limit" "verilator" "$out/compile.log" \
        verilator --binary --timing --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --top-module scan_shift_tb -I"$out" --Mdir "$out/obj" tests/scan_shift/scan_shift_tb.sv \
        "$out/cells.v" "$out/srams.v" tests/four_state/sg13g2_slgcp_1.v $sources \
        || { grep "%Error" "$out/compile.log" | head -20; fail "verilator did not compile"; }
    step "$limit" "the simulation" "$out/sim.log" "$out/obj/Vscan_shift_tb" || status=$?
fi
seconds=$(( $(date +%s) - start ))
grep "^FAIL\|^SCAN SHIFT" "$out/sim.log"

# The flop at the first wrong position of each chain, by name
sed -n 's/^FAIL chain \([0-9]*\): .* first at position \([0-9]*\)$/\1 \2/p' "$out/sim.log" | while read chain position; do
    echo "  chain $chain position $position is $(awk -v chain="$chain" -v position="$position" '$1 == chain && $2 == position { print $3 }' "$out/chains.txt")"
done
if [ $status -ne 0 ]; then
    fail "$simulator ended with status $status"
fi
if ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
    fail "$(grep -c '^FAIL' "$out/sim.log") failures listed in $out/sim.log ($seconds s, $simulator)"
fi
echo "PASS $seconds s, $simulator" > "$out/result.txt"
echo "scan_shift $name: PASS in $seconds s with $simulator"
