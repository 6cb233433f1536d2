#!/bin/sh
set -u
build=${BUILD:-build}
out=$build/checks/cases/boundary_timing
mkdir -p "$out/views"

# The partition's slow view with every clock-to-output delay of irq 0.2 ns
# longer, which makes the top's hold checks on irq optimistic.
test -f "$build/port_engine/port_engine_slow_1p08V_125C.lib" || { echo "no partition view in $build/port_engine"; exit 1; }
awk '
    /^ *pin\("/ { irq = ($0 ~ /pin\("irq"\)/) }
    irq && /cell_(rise|fall)\(/ { table = 1 }
    irq && table && /values\("/ {
        match($0, /"[^"]*"/)
        count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
        text = ""
        for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", values[i] + 0.2)
        $0 = substr($0, 1, RSTART) text substr($0, RSTART + RLENGTH - 1)
        table = 0
        edited++
    }
    { print }
    END { if (edited != 2) exit 1 }
' "$build/port_engine/port_engine_slow_1p08V_125C.lib" > "$out/views/port_engine_slow_1p08V_125C.lib" \
    || { echo "could not edit the irq tables"; exit 1; }

TOP_RUN=$build/signoff/ntg_top PARTITION_RUN=$build/signoff/port_engine VIEWS=$out/views MODE=func CORNER=slow_1p08V_125C \
    OUT=$out SETUP_MARGIN=$SETUP_MARGIN HOLD_MARGIN=$HOLD_MARGIN \
    sta -no_init -no_splash -exit scripts/boundary_timing.tcl > "$out/check.log" 2>&1
if [ $? -eq 0 ]; then
    echo "boundary timing passed a view with irq 0.2 ns late"; exit 1
fi
grep -q "^BOUNDARY FAIL func slow_1p08V_125C$" "$out/check.log" || { echo "boundary timing failed without a verdict"; tail -5 "$out/check.log"; exit 1; }

# Exactly the four irq pins must read above the hold margin, and nothing
# above the setup margin.
over=$(awk -v setup="$SETUP_MARGIN" -v hold="$HOLD_MARGIN" \
    '$1 == "BOUNDARY" && $2 == "PIN" && $NF + 0 > ($7 == "setup" ? setup : hold) { print $5, $7 }' "$out/check.log" | sort)
expected=$(printf 'u_port%s/irq hold\n' 0 1 2 3)
if [ "$over" != "$expected" ]; then
    echo "boundary timing flagged other pins than irq:"; echo "$over"; exit 1
fi
echo "boundary timing fails on a view with irq 0.2 ns late, on the four irq pins alone, as it must"
