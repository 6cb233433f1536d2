source flow/scripts/corners.tcl
source flow/scripts/trunks.tcl
load_stage trunks
set block [ord::get_db_block]

# FILL
# Fill goes in before detailed routing, which then routes around it. The
# kit's decap cells are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
set violations [route_with_trunks $block $build/$level/route_drc.rpt]

# ANTENNAS
# Each repair needs another detailed route, so it is done only where the
# router's wires still break the rule.
utl::teeStringBegin
check_antennas
set antenna_log [utl::teeStringEnd]
if {[regexp {Found (\d+) net violations} $antenna_log -> antenna_nets] && $antenna_nets > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set violations [route_with_trunks $block $build/$level/route_drc.rpt]
}
release_trunks
check_antennas
puts "RESULT $level route drc_violations $violations"
save_stage routed
