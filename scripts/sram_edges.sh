#!/bin/sh
set -u
root=${1:-.}
name=${2:-rtl}
build=${BUILD:-build}
out=$build/sram_edges/$name
build_limit=${SRAM_EDGES_BUILD_TIMEOUT:-900}
run_limit=${SRAM_EDGES_TIMEOUT:-300}
jobs=${SRAM_EDGES_JOBS:-4}
macros=14               # three in each port engine, the route table and the statistics
tests="reset_race reset_core"
rm -rf "$out"
mkdir -p "$out"

fail() {
    echo "SRAM EDGES FAIL $name: $1"
    echo "FAIL $1" > "$out/result.txt"
    exit 1
}

for tool in verilator make python3 timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"

# SOURCES
# The bench as sign-off builds it, with the kit's SRAM models and a model of
# the clock gate cell. design.json and the bench come from the checkout and
# the design's files from the root given, so a patched copy of rtl/ runs
# with the checkout's bench.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
python3 - "$root" > "$out/sources.txt" <<'EOF' || fail "design.json could not be read"
import json, os, sys
root = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
files = [os.path.join(root, f) for f in design["files"]]
files += bench["files"] + ["tb/ntg_sram_edges.sv"]
dirs = [root] + design["inc"] + bench["inc"]
for f in files:
    if os.path.dirname(f) not in dirs:
        dirs.append(os.path.dirname(f))
print("timescale", bench.get("timescale") or "1ns/1ps")
print("period", design["clocks"][0]["period_ns"])
print("top", bench["top"])
for d in dirs:
    print("include", d)
for f in files:
    print("file", f)
EOF
models="$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/four_state/sg13g2_slgcp_1.v"
files=$(awk '$1 == "file" { print $2 }' "$out/sources.txt")
includes=$(awk '$1 == "include" { printf " -I%s", $2 }' "$out/sources.txt")
timescale=$(awk '$1 == "timescale" { print $2 }' "$out/sources.txt")
period=$(awk '$1 == "period" { print $2 }' "$out/sources.txt")
top=$(awk '$1 == "top" { print $2 }' "$out/sources.txt")
for file in $models $files; do
    test -f "$file" || fail "missing $file"
done

# BUILD
# Verilator's options are those of sign-off's bench build.
start=$(date +%s)
timeout "$build_limit" verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 $includes $models $files > "$out/build.log" 2>&1
status=$?
test $status -eq 124 && fail "Verilator timed out after $build_limit s"
test $status -eq 0 || { grep "%Error" "$out/build.log" | head -20; fail "Verilator stopped with status $status"; }

# gcc at -O1 had not finished the testbench's main process, one function of
# some 18 MB, after 14 minutes, so a file that large is built as slow code,
# without optimization.
for file in $(find "$out/obj" -name "Vbench*.cpp" -size +8M); do
    class=$(basename "$file" .cpp)
    sed -i "/^  $class \\\\$/d" "$out/obj/Vbench_classes.mk"
    echo "VM_CLASSES_SLOW += $class" >> "$out/obj/Vbench_classes.mk"
done
timeout "$build_limit" make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    > "$out/compile.log" 2>&1
status=$?
test $status -eq 124 && fail "the C++ build timed out after $build_limit s"
test $status -eq 0 || { tail -20 "$out/compile.log"; fail "the C++ build stopped with status $status"; }
test -x "$out/obj/bench" || fail "no $out/obj/bench"
build_seconds=$(( $(date +%s) - start ))

# RUNS
start=$(date +%s)
pids=""
for test in $tests; do
    timeout "$run_limit" "$out/obj/bench" +verilator+seed+1 +test=$test +period_ns=$period > "$out/$test.log" 2>&1 &
    pids="$pids $!"
done
set -- $pids
for test in $tests; do
    wait "$1"
    echo $? > "$out/$test.status"
    shift
done
run_seconds=$(( $(date +%s) - start ))

# RESULTS
# A run passes with the bench's count of checked macros, one count from the
# checker in every macro that saw its inputs change, no change between
# edges, BENCH PASS and no failure line.
rising_total=0
for test in $tests; do
    log=$out/$test.log
    status=$(cat "$out/$test.status")
    grep "^BENCH FAIL SRAM" "$log" | head -8
    test "$status" -eq 124 && fail "$test timed out after $run_limit s"
    test "$status" -eq 0 || fail "$test ended with status $status"

    summary=$(sed -n 's/^  \([0-9]*\) SRAM macros checked, \([0-9]*\) input changes between clock edges$/\1 \2/p' "$log")
    test -n "$summary" || fail "$test: no count of checked macros in $log"
    set -- $summary
    test "$1" -eq $macros || fail "$test: the checker was bound to $1 SRAM macros, expected $macros"
    first=$(sed -n 's/^BENCH FAIL SRAM input changed between clock edges.* in \([^ ]*\)$/\1/p' "$log" | head -1)
    test "$2" -eq 0 || fail "$test: $2 input changes between clock edges, the first in $first"

    counts=$(sed -n 's/^SRAM edge checker [0-9]* of [0-9]* in \([^ ]*\): \([0-9]*\) input changes at rising edges, \([0-9]*\) between edges, \([0-9]*\) not judged$/\1 \2 \3 \4/p' "$log")
    lines=$(grep -c "^SRAM edge checker" "$log")
    test "$lines" -eq $macros || fail "$test: $lines counts from the checker, expected $macros"
    test "$(echo "$counts" | awk 'NF == 4 { print $1 }' | sort -u | wc -l)" -eq $macros \
        || fail "$test: the checker's $lines counts are not from $macros macros, or could not be read"
    idle=$(echo "$counts" | awk '$2 == 0 { print $1 }' | head -1)
    test -z "$idle" || fail "$test: $idle saw no input change, so nothing was judged there"
    between=$(echo "$counts" | awk '{ sum += $3 } END { print sum + 0 }')
    test "$between" -eq 0 || fail "$test: $between input changes between clock edges after the last test step"

    grep -q "^BENCH PASS$" "$log" || fail "$test: no BENCH PASS ($(grep -c '^BENCH FAIL' "$log") failure lines in $log)"
    grep -q "^BENCH FAIL\|%Error" "$log" && fail "$test: BENCH PASS, but $(grep -c '^BENCH FAIL\|%Error' "$log") failure lines in $log"
    rising=$(echo "$counts" | awk '{ sum += $2 } END { print sum + 0 }')
    unjudged=$(echo "$counts" | awk '{ sum += $4 } END { print sum + 0 }')
    echo "$test: BENCH PASS, $rising input changes at rising edges over $macros macros, none between, $unjudged in the final time step not judged"
    rising_total=$(( rising_total + rising ))
done
echo "PASS build $build_seconds s, runs $run_seconds s" > "$out/result.txt"
echo "SRAM EDGES PASS $name: $(echo $tests | sed 's/ / and /'), $macros macros, $rising_total input changes at rising edges and none between (build $build_seconds s, runs $run_seconds s)"
