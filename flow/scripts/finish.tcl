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

# BOUNDARY CLOCK
# The top drives the partition's clk pin ahead of its own registers by the
# mean clock arrival of the registers that face it, those that an input
# reaches or that drive an output, at the slow corner.
if {$level eq "port_engine"} {
    set latencies [register_latencies]
    set facing [dict create]
    foreach port [get_ports -filter "direction == input"] {
        set name [get_name $port]
        if {$name in {clk rst_n scan_en test_mode} || [string match scan_in* $name]} continue
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
            if {[dict exists $latencies $clock_pin]} {
                dict set facing $clock_pin [dict get $latencies $clock_pin]
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        if {[string match scan_out* [get_name $port]]} continue
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
            if {[dict exists $latencies $clock_pin]} {
                dict set facing $clock_pin [dict get $latencies $clock_pin]
            }
        }
    }
    if {![dict size $facing]} {
        error "no register faces the partition's pins"
    }
    set times [lsort -real [dict values $facing]]
    set boundary [format "boundary_insertion_slow_ns %.3f min %.3f max %.3f registers %d" \
        [mean $times] [lindex $times 0] [lindex $times end] [llength $times]]
    puts "RESULT $level final $boundary"
    set channel [open $build/$level/${level}_clock.txt w]
    puts $channel $boundary
    close $channel
}
set report $build/$level/final_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -max_capacitance -max_fanout

# CLOCK SLEW
# The SDC holds clock paths to 0.4 ns, which the extracted clock nets are
# read against here, each with its worst load at either corner.
set clock_slew_limit 0.4   ;# ns
set worst_clock_slew 0.0
set clock_slew_misses 0
foreach {net slew} [clock_slew_misses 0.0] {
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if {$slew > $clock_slew_limit} {
        puts [format "RESULT %s final clock_slew_miss %s %.3f ns" $level [$net getName] $slew]
        incr clock_slew_misses
    }
}
puts [format "RESULT %s final clock_slew worst %.3f ns, %d nets over %.3f ns" $level $worst_clock_slew $clock_slew_misses $clock_slew_limit]
