# OUTLINE
# The die is built around the partition's own derived outline: four
# partitions side by side with 29.76 um channels (62 sites), a 22.68 um
# south band and a 362.88 um top strip inside the core (6 and 96 rows), and
# a ring margin of 20.16 um across and 18.90 um up and down outside it.
# The top's cells stay out of the channels and the south band, so the strip
# holds them all. By cell area alone 60 rows would do: 427,859 um2 of cells
# after scan replacement (run trial-4) with 20% growth, and 142,669 um2 of
# SRAM, at 56% need 1,171,600 um2, or 214 um over the core's width. The
# strip's height is set by its horizontal wiring instead. In run trial-6
# the buses between the partitions overflowed a 60-row strip in global
# routing. A 72-row strip routed globally, but its detailed route stopped
# near 10,000 shorts (run signoff-1): at its busiest the strip had 900
# horizontal wires crossing one vertical line on Metal3 and Metal5, three
# quarters of their tracks. With 96 rows, and Metal2 and Metal3 reserved
# at 0.65 and 0.4 in global routing, the first two iterations of detailed
# routing left 4,692 errors against 10,985 (run trial-9).
set strip_rows 96
lassign [apply {{path} {source $path; list $core_width $core_height}} \
    [file join [file dirname [info script]] .. port_engine settings.tcl]] partition_width partition_height
set channel 29.76
set partition_pitch [format %.2f [expr {$partition_width + $channel}]]
set partition_origin {40.32 41.58}
set die_width [format %.2f [expr {2 * 40.32 + 4 * $partition_width + 3 * $channel}]]
set strip_height [expr {$strip_rows * 3.78}]
set die_height [format %.2f [expr {41.58 + $partition_height + $strip_height + 18.90}]]
set core_box [list 20.16 18.90 [format %.2f [expr {$die_width - 20.16}]] [format %.2f [expr {$die_height - 18.90}]]]
set utilization_target 56.0

# MACROS
set keepout 10.0
set east_column_width 400.0

# ROUTING
set min_routing_layer Metal2
set max_routing_layer TopMetal2
set metal2_adjustment 0.65
set metal3_adjustment 0.4

# PLACEMENT
set place_density 0.60
set setup_margin 0.2   ;# ns, for the skew that the clock tree will add
set scan_chains 8

# CLOCK WIRES
# Extraction at the slow corner gave the top's clock nets about 1.5 times the
# wire capacitance of the Metal4 estimate (run signoff-6: 0.234 pF against
# 0.146 pF on clknet_1_1_1_clk_regs). The register tree, which has more and
# longer buffered levels than the gate tree, then came out up to 0.4 ns
# later. The long clock nets are 0.40 um trunk wires with half the
# resistance of a minimum Metal4 wire. In the Metal4 estimate the 2.5 mm
# root net of the aclk tree took 0.64 ns, where it took 0.40 ns routed, and
# the aclk registers came out 0.36 ns ahead of the clk registers (run
# trial-16). The tree is built and balanced with both values.
set clock_wire_capacitance 2.5e-04   ;# pF/um, 1.5 times Metal4's
set clock_wire_resistance 3.16e-04   ;# kohm/um, half of Metal4's
