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
# would hide hold misses at the top.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# DRIVERS
# The SDC's driving cells stand for the top's drivers, and the timer keeps
# a driving cell over a later set_drive 0, so they were counted into every
# arc and then again at the top (run signoff-6: sg13g2_buf_4 gave 0.08 ns
# and a 0.12 ns slew at the clock buffers, where the top's buffer gives
# 0.02 ns and 0.04 ns, and sg13g2_buf_2 a 0.43 ns slew at a lane pin's
# first cell). Each pin is driven here as the top drives it instead, and
# the driver's own delay comes out again below. The clock pin gets
# sg13g2_buf_16, the buffer that the top puts at every partition clock
# pin. The view's checks do not follow the slew at a data pin, so data pins
# get sg13g2_buf_16 for hold and sg13g2_buf_4 for setup, the pessimistic
# side of each.
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_16 [get_ports clk]
set_driving_cell -min -lib_cell sg13g2_buf_16 $data_inputs
set_driving_cell -max -lib_cell sg13g2_buf_4 $data_inputs

if {$stage eq "final"} {
    set parasitics [dict get {slow_1p08V_125C final_slow typ_1p20V_25C final fast_1p32V_m40C final_fast} $corner]
    read_spef $build/$level/$parasitics.spef
} else {
    estimate_parasitics -placement
}
report_clock_latency
set model $build/$level/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model.tmp

# DERATED ARCS
# The model is timed without derates, and the top then derates each of its
# arcs as one cell. A setup check holds the partition's clock latency with
# a minus sign, so it took the late factor where flat timing takes the
# early one, and a hold check took no factor at all where flat timing
# takes the late one. A clock-to-output arc holds the latest path, which
# the top's hold check then used.
# Each check and clock-to-output delay is therefore measured again here
# with the SDC's derates and written back divided by the factor that the
# top applies to it. The drivers' delays up to the first cell inside come
# out, because the top times its own drivers into the pin. For setup the
# data driver stays in, which is pessimistic.
set factors {cell_delay,early 1.0 cell_delay,late 1.0 cell_check,early 1.0 cell_check,late 1.0}
set channel [open build/grade/derate_$::SIGNOFF_ROLE.sdc]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-(cell_delay|cell_check)\s+-(early|late)\s+(\S+)\s*$} $line -> type side value]} {
        dict set factors $type,$side $value
    }
}
close $channel

set_load 0 [all_outputs]
set_input_delay 0 -clock clk $data_inputs

set clock_loads {}
set iterator [[sta::get_port_pin [get_ports clk]] connected_pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![$pin is_top_level_port]} {
        lappend clock_loads $pin
    }
}
$iterator finish
proc clock_driver {side} {
    global clock_loads
    set arrivals [lmap pin $clock_loads {get_property $pin arrival_${side}_rise}]
    tcl::mathfunc::$side {*}$arrivals
}
set clock_min [clock_driver min]
set clock_max [clock_driver max]

# Both modes are measured, because one view serves the top in both and
# scan shift opens the clock gates and bypasses the reset synchronizers
# (rst_n and scan_in read up to 2.9 ns optimistic in shift at the top with
# a functional view, signoff-6). Each arc keeps its more pessimistic value.
# The driver's arrival at the first cell is taken in the functional mode
# and kept for scan shift. In shift, reading it on the hold path from
# rst_n through the bypassed reset synchronizer stopped OpenROAD with a
# segmentation fault (signoff-8).
set values {}
set early {}
set late {}
set drivers {}
foreach test {0 1} {
    set_case_analysis $test [get_ports {test_mode scan_en}]
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach {side check} {max setup min hold} {
                foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1] {
                    set data [sta::time_sta_ui [$end data_arrival_time]]
                    set latency [sta::time_sta_ui [$end target_clk_delay]]
                    set library [sta::time_sta_ui [$end margin]]
                    if {$check eq "setup"} {
                        set value [expr {$data - ($latency - $clock_min) + $library}]
                    } else {
                        if {![dict exists $drivers $name $rf]} {
                            set first [lindex [[$end path] pins] end-1]
                            dict set drivers $name $rf [get_property $first arrival_min_$rf]
                        }
                        set driver [dict get $drivers $name $rf]
                        set value [expr {($latency - $clock_max) - ($data - $driver) + $library}]
                    }
                    set factor [dict get $factors cell_check,[expr {$check eq "setup" ? "late" : "early"}]]
                    set value [expr {$value / $factor}]
                    set key ${check}_rising,${rf}_constraint
                    if {![dict exists $values $name $key] || $value > [dict get $values $name $key]} {
                        dict set values $name $key $value
                    }
                }
            }
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        foreach rf {rise fall} {
            set arrival [get_property $pin arrival_min_$rf]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
            set arrival [expr {$arrival - $clock_min}]
            if {![dict exists $early $name $rf] || $arrival < [dict get $early $name $rf]} {
                dict set early $name $rf $arrival
            }
            set arrival [expr {[get_property $pin arrival_max_$rf] - $clock_max}]
            if {![dict exists $late $name $rf] || $arrival > [dict get $late $name $rf]} {
                dict set late $name $rf $arrival
            }
        }
    }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Clock-to-output arcs are tables over the load, so they are shifted. The
# model's own value at the pin's own load is the nominal latest arrival in
# the functional mode that it was written in.
unset_timing_derate
set nominal {}
foreach port [all_outputs] {
    foreach rf {rise fall} {
        set arrival [get_property [sta::get_port_pin $port] arrival_max_$rf]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            dict set nominal [get_full_name $port] $rf $arrival
        }
    }
}
source constraints/derate.sdc

# Where the latest path to an output is much longer than the earliest, one
# table cannot serve both checks, and it is kept right for hold.
set short 0.0
dict for {name arrivals} $nominal {
    dict for {rf arrival} $arrivals {
        if {![dict exists $early $name $rf]} continue
        set value [expr {[dict get $early $name $rf] / [dict get $factors cell_delay,early]}]
        dict set values $name rising_edge,cell_$rf [expr {$value - $arrival}]
        set short [expr {max($short, [dict get $late $name $rf] - $value * [dict get $factors cell_delay,late])}]
    }
}

# The model's tables are rewritten in place. A table without a value fails
# the view.
set channel [open $model.tmp]
set lines [split [read $channel] "\n"]
close $channel
set written {}
set missing {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] && [info exists table]} {
        if {$type in {setup_rising hold_rising rising_edge}} {
            if {![dict exists $values $pin $type,$table]} {
                lappend missing "$pin $type $table"
            } elseif {$type eq "rising_edge"} {
                set shift [dict get $values $pin $type,$table]
                set numbers [join [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + $shift}]}] ,]
            } else {
                set numbers [format %.5f [dict get $values $pin $type,$table]]
            }
        }
        set line $head$numbers$tail
        unset table
    }
    lappend written $line
}
if {[llength $missing]} {
    error "no derated value for [llength $missing] model tables, first [lindex $missing 0]"
}
puts [format "RESULT %s view %s clock_driver_ns %.3f %.3f output_setup_short_ns %.3f" \
    $level $corner $clock_min $clock_max $short]
set channel [open $model w]
puts -nonewline $channel [join $written "\n"]
close $channel
file delete $model.tmp
