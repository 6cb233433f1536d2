source flow/scripts/setup.tcl
set stage $::env(STAGE)
load_stage $stage

# ABSTRACT
# The grid's rails and strap vias reach up to 0.63 um past the outline, and
# the bloated obstructions then cover the pins on the edge, so the top's
# router found no access point to them (run signoff-1). The obstructions
# are clipped to the outline, and the top keeps its rows one row clear of
# the partitions.
write_abstract_lef -bloat_occupied_layers $build/$level/$level.lef.tmp
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set channel [open $build/$level/$level.lef.tmp]
set lines [split [read $channel] "\n"]
close $channel
set clipped {}
set in_obstruction 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
        set line [format "%s  %.3f %.3f %.3f %.3f ;" $head [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
            [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    lappend clipped $line
}
set channel [open $build/$level/$level.lef.tmp w]
puts -nonewline $channel [join $clipped "\n"]
close $channel
file rename -force $build/$level/$level.lef.tmp $build/$level/$level.lef

# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own. With several corners
# loaded, the fast view takes the slow corner's clock-to-output, which
# would hide hold misses at the top. The inputs are driven ideally, since
# a driving cell on the clock port would be counted into every arc.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
if {$stage eq "final"} {
    set parasitics [dict get {slow_1p08V_125C final_slow typ_1p20V_25C final fast_1p32V_m40C final_fast} $corner]
    read_spef $build/$level/$parasitics.spef
} else {
    estimate_parasitics -placement
}
report_clock_latency
write_timing_model -library_name ${level}_$corner $build/$level/${level}_$corner.lib
