source flow/scripts/setup.tcl
source flow/scripts/trunks.tcl
load_stage groute
set block [ord::get_db_block]

# TRUNK NETS ALONE
# Every other signal net is parked, and the router sees only the trunk nets
# and the pins and supply wires around them. On Metal4 and Metal5 alone it
# reaches each clock pin by a stack of vias from Metal4.
set trunks [trunk_nets $block]
if {![llength $trunks]} {
    error "no net carries the clock_trunk rule"
}
set parked {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $trunks} continue
    park_net $net
    lappend parked $net
}
set_routing_layers -signal Metal4-Metal5
set violations [route_pass $block $build/$level/trunk_drc.rpt]
foreach net $parked {
    unpark_net $net
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
puts "RESULT $level trunk_route nets [llength $trunks] drc_violations $violations"
if {$violations > 0} {
    error "the trunk route left $violations violations, see $build/$level/trunk_drc.rpt"
}

# Every trunk net must have a wire.
set unrouted [lmap net $trunks {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted]} {
    error "trunk nets without wires: $unrouted"
}
save_stage trunks
