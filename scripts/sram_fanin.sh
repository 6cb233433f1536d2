#!/bin/sh
set -u
root=${1:-.}
name=${2:-rtl}
build=${BUILD:-build}
out=$build/sram_fanin/$name
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "SRAM FANIN FAIL $name: $1"
    echo "FAIL $1" > "$out/result.txt"
    exit 1
}

for tool in yosys python3 timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"

# NETLIST
# The macros and the clock gate cell are read as black boxes from the kit's
# and the project's models.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v tests/four_state/sg13g2_slgcp_1.v"
files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], f) for f in json.load(open("design.json"))["files"]))' "$root") \
    || fail "design.json could not be read"
for file in $models $files; do
    test -f "$file" || fail "missing $file"
done
timeout 600 yosys -q -l "$out/yosys.log" -p "read_verilog -lib -DFUNCTIONAL -DUNIT_DELAY= $models; \
    read_slang --extern-modules $files --top ntg_top; hierarchy -top ntg_top; proc; flatten; opt_clean; \
    write_json $out/netlist.json" > /dev/null 2>&1 || fail "Yosys stopped, see $out/yosys.log"

# TRACE
timeout 600 python3 scripts/sram_fanin.py "$out/netlist.json" > "$out/report.txt" 2>&1
status=$?
cat "$out/report.txt"
grep -q "^SRAM FANIN PASS" "$out/report.txt" && test $status -eq 0 || fail "see $out/report.txt"
echo "PASS" > "$out/result.txt"
