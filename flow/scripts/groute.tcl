source flow/scripts/corners.tcl
source flow/scripts/trunks.tcl
load_stage cts
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# LAYER ADJUSTMENTS
# Metal2 and Metal3 next to the pins are kept lightly used in the dense
# partition, which halves detailed routing on this kit at this size. The
# top's strip needs its horizontal tracks for the buses between the
# partitions, so it reserves less of Metal3.
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
foreach layer {Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer 0.15
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5

source flow/$level/antennas.tcl

# LAYER ESTIMATES
# The platform's RC script gives TopMetal1 and TopMetal2 no resistance or
# capacitance, so a net that the global route lifts there looks lighter
# than it extracts. The repair after detailed routing buffered 648 nets for
# slew at the top (run signoff-11), and so routed every signal net again.
# Those layers take the tech LEF's sheet and edge values. Every
# layer's capacitance then takes each corner's extraction factor, so that
# the estimate judges slew as sign-off will.
set tech [ord::get_db_tech]
foreach name {TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set_layer_rc -layer $name -resistance [expr {[$layer getResistance] / $width / 1000.0}] \
        -capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
}
dict for {corner factor} $corner_cap_factor {
    set scene [sta::find_scene $corner]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set_layer_rc -corner $corner -layer [$layer getName] \
            -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
            -capacitance [expr {[est::layer_capacitance $layer $scene] * 1e6 * $factor}]
    }
}
report_layer_rc -corner slow

# GLOBAL ROUTE
# The router's report is read back for the total overflow, and a report
# without one stops the stage.
proc route_and_count {args} {
    global build level
    utl::teeStringBegin
    global_route {*}$args
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        error "no total overflow in the global router's report"
    }
    return $overflow
}
set overflow [route_and_count -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $build/$level/groute_congestion.rpt -verbose]
puts "RESULT $level groute untrunked overflow $overflow"
estimate_parasitics -global_routing
report_corner_slacks groute_first

# CLOCK SLEW ON ROUTED WIRES
# The placement estimate read the root nets of the gated subtrees at a third
# of their global-route slew (0.16 against 0.49 ns, trial-25), so clock slew
# is repaired again on the global route.
repair_clock_slew $clock_slew_target groute global_routing

# REPAIR ON ROUTED WIRES
# Setup reads worse here than after the tree, so only what the routed wires
# break is repaired, and the moved cells are routed again.
repair_design -slew_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set hold_margin 0.05   ;# ns
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0

# The repair after detailed routing takes a second pass at 30% slew and 10%
# capacitance margin, for the load that hold buffers and diodes add. The
# same pass here leaves it only what the routed wires change.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 30 -cap_margin 10
foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement

# CLOCK TRUNKS
# Every trunk net (trunks.tcl) takes the trunk rule of the grade (0.40 um on
# Metal4 and Metal5). The global router keeps every clock net that drives
# no register on Metal4 and Metal5, the trunk among them. The rule goes on
# after the repairs, and the whole design is routed again: an incremental
# route of a clock net with the rule stopped in the maze router
# (GRT-0183). With the rule on every such net (432, with the upper levels
# of the register tree and the gated subtrees) the router did not converge
# in 50 iterations.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "the floorplan has no clock_trunk rule"
}
set roots [clock_roots $block]
puts "RESULT $level clock_roots [join [lmap net $roots {$net getName}] { }]"
set trunk_nets [find_trunk_nets $block]
foreach net $trunk_nets {
    $net setNonDefaultRule $trunk_rule
}
puts "RESULT $level trunk_nets [llength $trunk_nets]"

set overflow [route_and_count -allow_congestion -congestion_iterations 50 \
    -congestion_report_file $build/$level/groute_congestion.rpt -verbose]
puts "RESULT $level groute overflow $overflow"
if {$overflow > 0} {
    save_stage groute.congested
    error "global route left $overflow overflow, see $build/$level/groute_congestion.rpt"
}

# RESULT
estimate_parasitics -global_routing
report_corner_slacks groute
set report $build/$level/groute_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
save_stage groute
