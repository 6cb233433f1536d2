#!/bin/sh
# Usage: antenna_strict.sh GDS TOPCELL OUT
set -eu
gds=$1
topcell=$2
out=$3
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/$topcell.lyrdb" "$out/$topcell.log"

# STRICTER DECK
# The kit's antenna deck takes a net as protected when any diffusion joins
# it once every layer is connected, so a driver that only a higher metal
# joins protects the gate during the lower layers' etch too. This copy, made
# in the build folder at run time, counts each layer's ratio only where no
# diffusion is joined up to that layer, and applies the rule without a
# diode (Ant.b, Ant.d) throughout.
test -f "$gds" || { echo "ANTENNA FAIL $topcell: no layout $gds"; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
edits=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
if [ "$edits" -ne 4 ]; then
    echo "ANTENNA FAIL $topcell: the kit's antenna deck no longer takes the four edits ($edits made)"
    exit 1
fi

status=0
timeout 7200 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
    -rd report="$out/$topcell.lyrdb" > "$out/$topcell.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    tail -5 "$out/$topcell.log"
    echo "ANTENNA FAIL $topcell: KLayout ended with status $status"
    exit 1
fi
"$PYTHON_EXE" scripts/antenna_report.py "$topcell" "$out/$topcell.lyrdb" "$out/$topcell.log"
