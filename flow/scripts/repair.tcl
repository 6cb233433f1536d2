source flow/scripts/corners.tcl
source flow/scripts/reroute.tcl
load_stage routed
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]

# EXTRACTED WIRES
# Nets that the round changes are estimated from placement, which needs the
# estimate made before the extracted values are read; without it they fell
# back to wire load models (EST-0027), and new buffers looked unloaded. The
# fill goes first, since removing it after the estimate stops the repair
# (EST-0104).
remove_fillers
estimate_parasitics -placement
read_corner_parasitics routed
report_corner_slacks extracted

# CLOCK NETS
# Only the nets are held: a dont_touch SRAM or register stops repair_design
# when it buffers ahead of that cell's data pins (RSZ-3006).
set clock_nets [clock_net_set $block]
set_dont_touch [lmap name [dict keys $clock_nets] {get_nets $name}]
puts "RESULT $level repair clock_nets [dict size $clock_nets] kept"

# REPAIR ON EXTRACTED WIRES
# Every cell is locked, so that legalization moves only the cells that the
# repair adds or resizes, and the clock tree and its wires stay as routed.
# Without the lock, trial-6 moved 1,904 cells, rerouted the clock nets of
# the moved flops and buffers, and hold fell from -0.127 to -0.568 ns at the
# fast corner.
take_snapshot $block
lock_cells $block
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
global_route -start_incremental
repair_design_all_modes -slew_margin 10
# Sign-off extracts each corner with its own rules, and read setup on an
# input path 0.25 ns worse than this round's single extraction (run
# signoff-2, cfg_wdata[7] behind three hold buffers), so setup keeps that
# margin here, in hold repair too.
set hold_margin 0.05   ;# ns
set setup_margin 0.25  ;# ns
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Hold buffers load nets that the first pass left near their limits, and
# the antenna diodes added later load them more: run signoff-2 read 444 slew
# misses at the partition (a sg13g2_buf_1 on 0.37 pF) and 470 at the top
# (the reset net behind its diodes). A second pass with a wider margin
# repaired all but one of the partition's in a trial on its database.
repair_design_all_modes -slew_margin 30 -cap_margin 10

# SRAM OUTPUTS
# repair_design leaves an SRAM's read data net over the pin's capacitance
# limit (run signoff-2, A_DOUT[17] of the top's route table at 79 fF against
# 64 fF). Each such net gets a buffer just below its pin, outside the
# keepout.
utl::teeStringBegin
report_check_types -max_capacitance -violators
set cap_report [utl::teeStringEnd]
set sram_buffers 0
foreach line [split $cap_report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -of_objects $pin]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - $keepout - 4.0}]] \
        -buffer_name sram_out_buffer -net_name sram_out
    incr sram_buffers
}
puts "RESULT $level repair sram_output_buffers $sram_buffers"
legalize_changed_cells $block

# ROUTING AGAIN
# A net whose pins changed, or one of whose cells moved or changed size,
# loses its wires and is routed again.
set touched [touched_nets $block]
set touched_clock_nets [lmap name [dict keys $touched] {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]
puts "RESULT $level repair touched_clock_nets [llength $touched_clock_nets] $touched_clock_nets"
puts "RESULT $level repair rerouted_nets [dict size $touched]"
reroute_nets $block [dict values $touched] $build/$level/repair_drc.rpt

puts "RESULT $level repair drc_violations [router_violations $build/$level/repair_drc.rpt]"
save_stage repaired
