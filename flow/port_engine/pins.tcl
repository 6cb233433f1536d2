source flow/scripts/setup.tcl
load_stage macros

# LANE PINS
# South edge, under the middle of the lane logic. They are not kept as one
# ordered group, since the strap crossings below leave no 40 free slots in
# a row.
set lane_pins [concat \
    [lsort -dictionary [lmap port [get_ports lane_tx_*] {get_full_name $port}]] \
    [lsort -dictionary [lmap port [get_ports lane_rx_*] {get_full_name $port}]]]
set_io_pin_constraint -pin_names $lane_pins -region bottom:400-800

# NORTH PINS
# Everything else sits above the east column, which carries the north-south
# traffic past the SRAMs. The clock pin heads the column's clock spine, on a
# Metal4 track. Off the track, the top's router reached it from the trunk by
# a jog at the default width (run signoff-9).
set column_west [expr {$core_width - $east_column_width}]
set north_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $lane_pins && $name ne "clk"} {
        lappend north_pins $name
    }
}
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$column_west + 20}]-[expr {$core_width - 20}]
set clock_pin_x [expr {0.48 * round(($column_west + $east_column_width / 2) / 0.48)}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_pin_x [expr {$core_height - 1.0}]] \
    -pin_size {0.4 2.0}

# STRAP CROSSINGS
# Where a TopMetal1 strap of the grid crosses the rail at the north or south
# edge, its via stack has a Metal4 pad on the edge, which a Metal4 pin there
# would short (run trial-6). The straps' centres lie at 12.6 um and every
# 25.2 um after it, 2.2 um wide, so pins keep 2.1 um clear of each centre.
set pin_exclusions {}
for {set centre 12.6} {$centre < $core_width} {set centre [expr {$centre + 25.2}]} {
    foreach edge {top bottom} {
        lappend pin_exclusions -exclude $edge:[format %.2f [expr {$centre - 2.1}]]-[format %.2f [expr {$centre + 2.1}]]
    }
}

# CLOCK PIN NEIGHBOURS
# The next pins on either side of the wider clock pin stay a track further
# off. On the adjacent tracks they were 0.18 um from it, under Metal4's
# spacing of 0.21 um.
lappend pin_exclusions -exclude top:[format %.2f [expr {$clock_pin_x - 0.8}]]-[format %.2f [expr {$clock_pin_x + 0.8}]]

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96 {*}$pin_exclusions
save_stage pins
