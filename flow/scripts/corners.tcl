# TWO CORNERS
# Timing after placement is repaired at the slow and the fast corner in one
# session. The shared setup reads one corner's views without a corner name,
# which a session with named corners refuses, so those reads go to the slow
# corner. The SDC is read once, with the slow corner's derates, and the fast
# corner takes them too: its early derates are the same, and the larger late
# derate on the capturing clock only makes fast hold more pessimistic.
define_corners slow fast
rename read_liberty read_liberty_corner
proc read_liberty {file} {
    read_liberty_corner -corner slow $file
}
source flow/scripts/setup.tcl
rename read_liberty {}
rename read_liberty_corner read_liberty

read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $srams {
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
if {$level eq "ntg_top"} {
    read_liberty -corner fast $build/port_engine/port_engine_fast_1p32V_m40C.lib
}

# CORNER PARASITICS
# The platform's extraction rules are nominal, and sign-off takes 1.12 and
# 0.88 times their capacitance at its slow and fast corners. The flow writes
# each corner's wires with the same factors, so that it judges slew,
# capacitance and timing as sign-off does (run signoff-4: 71.3 fF on an SRAM
# output that the nominal wires put at 64 fF, the pin's limit). adjust_rc
# scales from the extracted values each time.
set corner_cap_factor {slow 1.12 fast 0.88}
proc write_corner_parasitics {stage} {
    global build level corner_cap_factor
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $build/$level/$stage.spef
    dict for {corner factor} $corner_cap_factor {
        adjust_rc -cc_factor $factor -gndc_factor $factor -res_factor 1.0
        write_spef $build/$level/${stage}_$corner.spef
    }
}
proc read_corner_parasitics {stage} {
    global build level
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$level/${stage}_$corner.spef
    }
}

# Clock nets above the leaves are routed on Metal4 and Metal5 and are
# estimated there. The platform's RC script, which each SDC read sources
# again, sets a lower-layer mix.
proc read_stage_constraints {} {
    read_constraints
    set_wire_rc -clock -layer Metal4
}

# Latest arrival of the active clock edge on each register clock pin at the
# slow corner, SRAMs left out.
proc register_latencies {} {
    set latencies {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
        set instance [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $instance] is_memory]} continue
        if {[get_property $instance ref_name] eq "port_engine"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "-INF" || $arrival eq "INF"} continue
        dict set latencies [get_full_name $pin] $arrival
    }
    return $latencies
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc report_corner_slacks {stage} {
    global level
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            puts [format "RESULT %s %s %s %s_wns %.3f ns tns %.2f ns" $level $stage $corner $check \
                [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }
}

# Insertion delay at the slow corner, and the advance of each SRAM clock
# over the mean of the flops that drive its inputs or take its read data.
proc report_clock_figures {stage} {
    global level
    set latencies [register_latencies]
    set times [lsort -real [dict values $latencies]]
    puts [format "RESULT %s %s insertion_slow_ns mean %.3f min %.3f max %.3f skew %.3f (latest edge, %d registers)" \
        $level $stage [mean $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] [llength $times]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "port_engine"} {
            puts [format "RESULT %s %s partition_clock_pin %s %.3f ns" $level $stage [$inst getName] \
                [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
        }
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set neighbours {}
        foreach pin [get_fanin -to [get_pins $name/A_*] -startpoints_only -flat] {
            if {[dict exists $latencies [get_full_name $pin]]} {
                lappend neighbours [dict get $latencies [get_full_name $pin]]
            }
        }
        foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
            set clock [get_full_name [get_cells -of_objects $pin]]/CLK
            if {[dict exists $latencies $clock]} {
                lappend neighbours [dict get $latencies $clock]
            }
        }
        set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
        puts [format "RESULT %s %s sram_advance %s %.3f ns (SRAM clock %.3f, mean of %d flops around it %.3f)" \
            $level $stage $name [expr {[mean $neighbours] - $arrival}] $arrival [llength $neighbours] [mean $neighbours]]
    }
}
