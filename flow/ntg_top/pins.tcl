source flow/scripts/setup.tcl
load_stage macros

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# LANE PINS
# South edge, each lane straight below its partition's lane pins.
lassign $partition_origin x0 y0
for {set lane 0} {$lane < 4} {incr lane} {
    set pins [concat [port_names lane${lane}_tx_*] [port_names lane${lane}_rx_*]]
    set west [expr {$x0 + $lane * $partition_pitch + 400}]
    set_io_pin_constraint -pin_names $pins -region bottom:$west-[expr {$west + 400}]
    set_io_pin_constraint -pin_names $pins -group -order
}

# NORTH PINS
# The clock pin at the middle of the north edge, above the channel between
# partitions 1 and 2, where the trunk's drop has no macro under it.
place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width / 2}] [expr {$die_height - 1.0}]] -pin_size {0.4 2.0}
set_io_pin_constraint -pin_names [port_names s_axi_*] -region top:100-900
set_io_pin_constraint -pin_names [concat axi_aclk axi_aresetn test_mode scan_en [port_names scan_in*]] -region top:950-1200

# The chains leave the partitions at partition 3, and their outputs stay above
# its east column.
set_io_pin_constraint -pin_names [port_names scan_out*] -region top:[expr {$die_width - 400}]-[expr {$die_width - 60}]
set_io_pin_constraint -pin_names rst_n -region top:[expr {$die_width / 2 - 60}]-[expr {$die_width / 2 - 20}]
set_io_pin_constraint -pin_names [concat irq [port_names tc_*]] -region top:3800-4300

place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 0.96
save_stage pins
