#!/bin/sh
# A gate on a long Metal1 plate must fail, alone and with a driver that only
# Metal2 joins; the same driver on Metal1 must pass.
set -u
out=$BUILD/checks/antenna_cases
mkdir -p "$out"
failed=0
for case in plate:FAIL high_driver:FAIL low_driver:PASS; do
    name=${case%:*}
    expected=${case#*:}
    "$PYTHON_EXE" tests/cases/antenna_strict/make_case.py "$name" "$out/$name.gds" || { echo "case $name: layout not written"; failed=1; continue; }
    sh scripts/antenna_strict.sh "$out/$name.gds" antenna_case "$out/$name" > "$out/$name.txt" 2>&1
    verdict=$(grep -o "^ANTENNA \(PASS\|FAIL\)" "$out/$name.txt" | tail -1)
    grep "^ANTENNA" "$out/$name.txt" | sed "s/^/case $name: /"
    if [ "$verdict" = "ANTENNA $expected" ]; then
        echo "case $name: $expected as expected"
    else
        echo "case $name: expected $expected, got '${verdict:-no verdict}'"
        failed=1
    fi
done
exit $failed
