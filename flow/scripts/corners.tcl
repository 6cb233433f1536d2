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

# CLOCK NETS
# Clock buffers and gates pass the clock on from these inputs.
proc clock_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
        return [$inst findITerm GCLK]
    }
    if {[regexp {^sg13g2_buf_} $master] && $pin eq "A"} {
        return [$inst findITerm X]
    }
    return NULL
}

# Clock nets from net down to the registers
proc clock_net_walk {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [clock_output $iterm]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets {*}[clock_net_walk [$output getNet]]
        }
    }
    return $nets
}

# Clock nets below clk and axi_aclk with a load over target at the slow
# corner, each with its worst slew
proc clock_slew_misses {target} {
    set block [ord::get_db_block]
    set misses {}
    foreach port {clk axi_aclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} continue
        foreach net [clock_net_walk [$bterm getNet]] {
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            if {$worst > $target} {
                lappend misses $net $worst
            }
        }
    }
    return $misses
}

# CLOCK SLEW
# repair_design leaves clock nets alone, while the SDC holds every clock
# path to 0.4 ns. Routed, run signoff-12 read 0.624 ns at the slow corner on
# the inputs of a gated subtree's third level (28 pins) and 0.559 ns on the
# aclk root buffer at the top, each at the end of a long net from a weak or
# distant driver. Each clock net whose slow-corner slew at a load is over
# clock_slew_target gets a sg13g2_buf_16 for its driver where the driver is
# a smaller buffer. Behind a clock gate a sg13g2_buf_16 goes beside the
# gate, and behind a port or a sg13g2_buf_16 one goes halfway to each load
# beyond clock_reach, or to a single load. The target leaves room for the
# routed wires.
set clock_slew_target 0.30   ;# ns, at the slow corner
set clock_reach 150.0        ;# um

# A sg13g2_buf_16 in front of some loads of a clock net, at x y in
# database units
proc insert_clock_buffer {net loads x y} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] \
        -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_slew -net_name clknet_slew
}

proc repair_clock_slew {target stage wires} {
    global level clock_reach
    set block [ord::get_db_block]
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -$wires
        set misses [clock_slew_misses $target]
        if {![llength $misses]} break
        if {$wires eq "global_routing"} {
            global_route -start_incremental
        }
        set resized 0
        set buffered 0
        foreach {net worst} $misses {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver ne "NULL" && [regexp {^sg13g2_buf_(1|2|4|8)$} [[[$driver getInst] getMaster] getName]]} {
                replace_cell [[$driver getInst] getName] sg13g2_buf_16
                incr resized
                continue
            }
            set loads [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }]
            if {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
                lassign [[$driver getInst] getLocation] x y
                insert_clock_buffer $net $loads $x $y
                incr buffered
                continue
            }
            if {$driver eq "NULL"} {
                set box [[lindex [$net getBTerms] 0] getBBox]
                set driver_x [$box xMin]
                set driver_y [$box yMin]
            } else {
                lassign [[$driver getInst] getLocation] driver_x driver_y
            }
            set reach [ord::microns_to_dbu $clock_reach]
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] x y
                if {[llength $loads] > 1 && abs($x - $driver_x) + abs($y - $driver_y) < $reach} continue
                insert_clock_buffer $net [list $iterm] [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
                incr buffered
            }
        }
        if {$wires eq "global_routing"} {
            detailed_placement
            global_route -end_incremental
        }
        puts [format "RESULT %s %s clock slew round %d: %d nets over %.3f ns, %d drivers resized, %d buffers" \
            $level $stage $round [expr {[llength $misses] / 2}] $target $resized $buffered]
    }
    estimate_parasitics -$wires
    set worst 0.0
    set count 0
    foreach {net slew} [clock_slew_misses 0.0] {
        set worst [expr {max($worst, $slew)}]
        incr count [expr {$slew > $target}]
    }
    puts [format "RESULT %s %s clock slew %d nets over %.3f ns, worst %.3f ns" $level $stage $count $target $worst]
}
