#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/tests/trunks
mkdir -p "$out"

# The routed partition with the trunk rule off one net must fail the check
# on that rule.
DATABASE=$build/port_engine/final.odb OUTPUT=$out/no_rule.odb \
    openroad -no_init -no_splash -exit -threads 1 tests/cases/trunks/no_rule.tcl > "$out/no_rule.build.log" 2>&1 || {
    echo "could not build the bad database no_rule"; exit 1; }
LEVEL=port_engine DATABASE=$out/no_rule.odb \
    openroad -no_init -no_splash -exit -threads 1 scripts/check_trunks.tcl > "$out/no_rule.log" 2>&1
status=$?
grep "^FAIL" "$out/no_rule.log"
if [ $status -eq 0 ]; then
    echo "check_trunks passed no_rule"; exit 1
fi
grep -q "^FAIL trunk_rule" "$out/no_rule.log" || { echo "no_rule: missing FAIL trunk_rule"; exit 1; }
echo "check_trunks failed the bad database as it must"
