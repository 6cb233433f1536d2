source flow/scripts/corners.tcl

# The final stage follows the second ECO round, or another stage when FINAL_FROM names
# it.
set source_stage eco_round
if {[info exists ::env(FINAL_FROM)]} {
    set source_stage $::env(FINAL_FROM)
}
load_stage $source_stage
set block [ord::get_db_block]

# NET NAMES
# insert_buffer numbers its cells and nets from separate counters, so a
# pad buffer and another pad's net can share a name (clkpad6032 in run
# signoff-3), which Yosys refuses in the netlist. Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "net $name shares its name with a cell, and ${name}_net is taken"
        }
        $net rename ${name}_net
        incr renamed
    }
}
puts "RESULT $level final renamed_nets $renamed"

# FINAL VIEWS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_def $build/$level/$level.def
write_verilog $build/$level/${level}_final.v
save_stage final

# UTILIZATION
# Standard cells and macros over the core, without fill, taps or decap.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match sg13g2_decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "RESULT %s utilization %.1f%% (%.0f um2 of cells and macros in %.0f um2)" \
    $level [expr {100.0 * $cell_area / $core_area}] $cell_area $core_area]

# EXTRACTED TIMING
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
write_corner_parasitics final
read_corner_parasitics final
report_corner_slacks final
report_clock_figures final
set report $build/$level/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -max_capacitance -max_fanout
