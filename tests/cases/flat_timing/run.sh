#!/bin/sh
set -e
out=$BUILD/checks/flat_test
mkdir -p $out
sed -e 's/-period 10.0/-period 3.3/' constraints/ntg_top.func.sdc > $out/fast_clock.sdc
sed -i -e "s|\[file dirname \[info script\]\]|constraints|g" $out/fast_clock.sdc
if TOP_RUN=$BUILD/signoff/ntg_top PARTITION_RUN=$BUILD/signoff/port_engine MODE=func CORNER=slow_1p08V_125C \
    SDC=$out/fast_clock.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/fast_clock.log 2>&1; then
    echo "flat timing passed a 3.3 ns clock"
    exit 1
fi
grep -q "^FLAT FAIL func slow_1p08V_125C$" $out/fast_clock.log || { echo "flat timing failed without a slack verdict"; tail -5 $out/fast_clock.log; exit 1; }
echo "flat timing fails on a 3.3 ns clock, as it must"

# The same design with axi_aclk held low after the SDC's own commands, so
# that no register gets aclk and the skew between aclk and clk registers
# cannot be computed.
cp constraints/ntg_top.func.sdc $out/stopped_aclk.sdc
sed -i -e "s|\[file dirname \[info script\]\]|constraints|g" $out/stopped_aclk.sdc
echo "set_case_analysis 0 [get_ports axi_aclk]" >> $out/stopped_aclk.sdc
if TOP_RUN=$BUILD/signoff/ntg_top PARTITION_RUN=$BUILD/signoff/port_engine MODE=func CORNER=slow_1p08V_125C \
    SDC=$out/stopped_aclk.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl > $out/stopped_aclk.log 2>&1; then
    echo "flat timing passed without a skew between aclk and clk registers"
    exit 1
fi
grep -q "^FLAT FAIL func slow_1p08V_125C: skew aclk_clk has" $out/stopped_aclk.log \
    || { echo "flat timing failed without naming the aclk skew"; tail -5 $out/stopped_aclk.log; exit 1; }
echo "flat timing fails when a skew cannot be computed, as it must"
