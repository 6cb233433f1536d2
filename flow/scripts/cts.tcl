source flow/scripts/corners.tcl
load_stage placed
if {[info exists clock_wire_capacitance]} {
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
} else {
    set_wire_rc -clock -layer Metal4
}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The SRAMs stay out of the balanced tree and join a branch of their own
# near the root afterwards, so that they are clocked ahead of the flops
# around them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm A_CLK]
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}

# PARTITION CLOCK PINS
# At the top the partitions' clk pins also stay out of the tree, and are
# driven from a branch of their own once the tree is built.
set partition_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "port_engine"} {
        set iterm [$inst findITerm clk]
        lappend partition_clock_pins $iterm
        $iterm disconnect
    }
}

# CLOCK TREE
# The kit's fanout limit of 8 binds on every clock net, so sinks are
# clustered by 8 at most. The tree builder puts the clock gates on a tree of
# their own ahead of the register tree and balances the two; the partition
# replaces that balance below. Below the root the tree uses sg13g2_buf_8,
# since a tree of sg13g2_buf_16 alone took 64,000 um2 and put the partition
# above its utilization target. Clock gates are clustered within 200 um:
# the builder's own limit was 1,569 um, its gate-tree leaf nets spanned up
# to 513 um, and the mean insertion came out 0.04 ns later (run trial-10).
# Buffers stand at most 300 um apart along the tree's wires: at 500 um the
# root net of a gated subtree reached 0.49 ns of slew at slow on the global
# route, and 0.624 ns routed (runs trial-25 and signoff-12).
set cts_buffer_distance 300.0    ;# um
set gate_cluster_diameter 200    ;# um
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -macro_clustering_size 8 -macro_clustering_max_diameter $gate_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# CLOCK TREE WALK
# Fills ::children (clock cell to the clock cells it drives), ::registers
# (clock cell to the register clock pins below it), ::direct (clock cell to
# the register clock pins on its own net) and ::gated (clock cell to 1 when
# a clock gate lies below it). Returns the register clock pins below net.
proc clock_walk {net parent} {
    set below {}
    set direct {}
    set gated 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [clock_output $iterm]
        if {$output ne "NULL"} {
            set name [$inst getName]
            dict lappend ::children $parent $name
            dict set ::gated $name [string match *lgcp* [[$inst getMaster] getName]]
            set pins {}
            if {[$output getNet] ne "NULL"} {
                set pins [clock_walk [$output getNet] $name]
            }
            dict set ::registers $name $pins
            set gated [expr {$gated || [dict get $::gated $name]}]
            lappend below {*}$pins
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend below [$inst getName]/CLK
            lappend direct [$inst getName]/CLK
        }
    }
    dict set ::gated $parent [expr {$gated || ([dict exists $::gated $parent] && [dict get $::gated $parent])}]
    dict set ::direct $parent $direct
    return $below
}

proc walk_clock_tree {{clock_port clk}} {
    set ::children [dict create]
    set ::registers [dict create]
    set ::direct [dict create]
    set ::gated [dict create]
    clock_walk [[[ord::get_db_block] findBTerm $clock_port] getNet] port
}

# ROOTS AT THE CLK PIN
# The tree builder places the roots of the gate tree and of the register
# tree at the middle of their sinks, so the port's driving cell
# (sg13g2_buf_4) drove 880 um of root net, 0.27 ns with a 0.34 ns edge at
# the roots (run trial-10). The roots move next to the pin and drive that wire
# themselves. The builder's delay buffers and the buffer that parts the
# register tree from the gate tree go first: the builder pads from the
# roots' old places, and the parting buffer only repeats the register
# tree's root. The branches are padded again once the tree is placed.
if {$level eq "port_engine"} {
    walk_clock_tree
    set removed [lmap name [dict keys $::registers] {
        expr {[string match *delaybuf_* $name] || [string match clkbuf_regs_* $name] ? $name : [continue]}
    }]
    # remove_buffers without names strips every buffer, the tree too.
    if {[llength $removed]} {
        remove_buffers {*}$removed
    }
    puts "RESULT $level cts removed [llength $removed] delay and parting buffers"

    set clock_pin [[$block findBTerm clk] getBBox]
    set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2 - [ord::microns_to_dbu 20.0]}]
    set root_y [expr {[$clock_pin yMin] - [ord::microns_to_dbu 20.0]}]
    foreach iterm [[$block findNet clk] getITerms] {
        if {![$iterm isInputSignal]} continue
        [$iterm getInst] setLocation $root_x $root_y
        set root_x [expr {$root_x + [ord::microns_to_dbu 12.0]}]
    }
}

# SRAM CLOCK BRANCH
# One sg13g2_buf_16 at the clk pin drives a branch to the SRAMs, and a
# sg13g2_buf_8 below each near SRAM's clock pin ends it. The SRAMs beyond
# sram_reach share one sg13g2_buf_16 below the nearest of them, which drives
# their clock pins itself: a local buffer at the end of 1.6 to 2.2 mm of
# branch got a 0.44 to 0.47 ns edge and took 0.27 ns (run trial-10). The
# top's two SRAMs lie at opposite ends of the strip and keep a buffer each.
set sram_reach 1200.0   ;# um from the clk pin
set clock_pin [[$block findBTerm clk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [$clock_pin yMin]]
set root_net [$block findNet clk]
foreach iterm $sram_clock_pins {
    $iterm connect $root_net
}
set sram_pins [lmap iterm $sram_clock_pins {get_pins [[$iterm getInst] getName]/A_CLK}]
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -load_pins $sram_pins \
    -location [list $pin_x [expr {$pin_y - 8.0}]] -buffer_name clkbuf_sram -net_name clk_sram
set branch_net [[lindex $sram_clock_pins 0] getNet]
set far_srams {}
set far_buffers {}
foreach iterm $sram_clock_pins {
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$level eq "port_engine" && $distance > $sram_reach} {
        lappend far_srams [list $distance $iterm]
        continue
    }
    set name [[$iterm getInst] getName]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$branch_net getName] -load_pins [get_pins $name/A_CLK] \
        -location [list $x [expr {$y - $keepout - 4.0}]] \
        -buffer_name clkbuf_sram_[[[$iterm getInst] getMaster] getName] -net_name clk_sram
    if {$distance > $sram_reach} {
        lappend far_buffers [list $x [expr {$y - $keepout - 4.0}] $iterm]
    }
}

# A far SRAM's buffer gets a repeater halfway along the branch. At the top
# one sg13g2_buf_16 drove both SRAMs' buffers at the strip's two ends over
# 0.81 pF of wire, and the far input read 0.933 ns (run signoff-4).
foreach entry $far_buffers {
    lassign $entry x y iterm
    foreach sram_iterm [[$iterm getNet] getITerms] {
        if {[$sram_iterm isOutputSignal]} {
            set local_buffer [[$sram_iterm getInst] getName]
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$branch_net getName] -load_pins [get_pins $local_buffer/A] \
        -location [list [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]] \
        -buffer_name clkbuf_sram_repeat -net_name clk_sram
}
if {[llength $far_srams]} {
    set far_srams [lmap pair [lsort -real -index 0 $far_srams] {lindex $pair 1}]
    set box [[lindex $far_srams 0] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$branch_net getName] \
        -load_pins [lmap iterm $far_srams {get_pins [[$iterm getInst] getName]/A_CLK}] \
        -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - $keepout - 4.0}]] \
        -buffer_name clkbuf_sram_far -net_name clk_sram_far
}

# BRANCH PADDING
# Early branches are padded until no register leads the latest one by more
# than clock_skew, and no further, so the mean stays near the unpadded
# tree's. A balance point is a clock gate (with its whole subtree), a
# gate-free branch whose registers arrive within one pad of the skew, or the
# registers that a buffer drives beside its buffers. Gates behind one
# buffer share the pads they all need. In the partition pads go in after
# legalization, which moved the placed tree's latest register by 0.06 ns
# (run trial-10). The top pads its branches inside its own clock script.
proc is_clock_gate {name} {
    string match *lgcp* [[[[ord::get_db_block] findInst $name] getMaster] getName]
}

proc balance_points {name spread} {
    set points {}
    foreach child [dict get $::children $name] {
        if {![llength [dict get $::registers $child]]} continue
        if {[is_clock_gate $child]} {
            lappend points $child
            continue
        }
        if {![dict get $::gated $child]} {
            lassign [arrival_range [dict get $::registers $child]] low high
            if {$high - $low <= $spread || ![dict exists $::children $child]} {
                lappend points $child
                continue
            }
        }
        if {[llength [dict get $::direct $child]]} {
            lappend points direct:$child
            dict set ::registers direct:$child [dict get $::direct $child]
        }
        lappend points {*}[balance_points $child $spread]
    }
    return $points
}

proc arrival_range {pins} {
    set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# A chain of count pads in front of a balance point
proc insert_pads {point count} {
    set block [ord::get_db_block]
    if {[string match direct:* $point]} {
        set loads [lmap pin [dict get $::registers $point] {get_pins $pin}]
        set inst [$block findInst [file dirname [lindex [dict get $::registers $point] 0]]]
        set cell sg13g2_buf_8
    } elseif {[is_clock_gate $point]} {
        set loads [get_pins $point/CLK]
        set inst [$block findInst $point]
        set cell sg13g2_buf_2
    } else {
        set loads [get_pins $point/A]
        set inst [$block findInst $point]
        set cell sg13g2_buf_8
    }
    set location [$inst getLocation]
    set location [list [ord::dbu_to_microns [lindex $location 0]] [expr {[ord::dbu_to_microns [lindex $location 1]] + 4.0}]]
    # The net takes a name of its own: insert_buffer numbers cells and nets
    # from separate counters, so a pad net named like the pads could take
    # another pad's name (run trial-16), and the parasitics reader then
    # took the net's nodes for that cell's pins.
    for {set i 0} {$i < $count} {incr i} {
        set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
            -buffer_name clkpad -net_name clkpad_net
    }
}

# Pads early balance points below a clock port until no register leads the
# latest one by more than skew, in up to three rounds.
proc pad_branches {clock_port skew pad_delay} {
    global level
    set all_registers [walk_clock_tree $clock_port]
    estimate_parasitics -placement
    set points [balance_points port [expr {$skew - $pad_delay}]]
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        lassign [arrival_range $all_registers] earliest latest

        # Pads each point needs
        set pads [dict create]
        foreach point $points {
            lassign [arrival_range [dict get $::registers $point]] low high
            set count [expr {min(int(ceil(($latest - $skew - $low) / $pad_delay)), int(floor(($latest - $high) / $pad_delay)))}]
            if {$count > 0} {
                dict set pads $point $count
            }
        }

        # Pads that all gates behind one buffer need
        set added 0
        dict for {driver loads} $::children {
            if {$driver eq "port" || [llength $loads] < 2} continue
            set shared [tcl::mathfunc::min {*}[lmap load $loads {
                expr {[dict exists $pads $load] && [is_clock_gate $load] ? [dict get $pads $load] : 0}
            }]]
            if {$shared > 0} {
                insert_pads $driver $shared
                incr added $shared
                foreach load $loads {
                    dict incr pads $load [expr {-$shared}]
                }
            }
        }

        # Remaining pads
        dict for {point count} $pads {
            if {$count > 0} {
                insert_pads $point $count
                incr added $count
            }
        }
        puts [format "RESULT %s cts padding %s round %d registers %.3f to %.3f ns, %d pads" $level $clock_port $round $earliest $latest $added]
        if {$added == 0} break
    }
    estimate_parasitics -placement
    lassign [arrival_range $all_registers] earliest latest
    puts [format "RESULT %s cts padded %s registers %.3f to %.3f ns" $level $clock_port $earliest $latest]
}

# CLOCK SLEW
repair_clock_slew $clock_slew_target cts placement
if {$level eq "ntg_top"} {
    source flow/ntg_top/clock.tcl
}
detailed_placement

if {$level eq "port_engine"} {
    set ::clock_tree_built 1
    read_stage_constraints
    set_propagated_clock [all_clocks]
    set clock_skew 0.28   ;# ns
    set pad_delay 0.14    ;# ns, sg13g2_buf_8 or sg13g2_buf_2 into one load at the slow corner
    pad_branches clk $clock_skew $pad_delay
    detailed_placement
}

# The branches and pads added since the first pass are repaired too.
repair_clock_slew $clock_slew_target cts placement
detailed_placement

# TIMING WITH THE BUILT TREE
# Port budgets count from the mean clock arrival of the registers, which
# the SDC measures only once the tree is built.
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SLEW REPAIR
# Case analysis makes scan_en and test_mode constant, and constant nets are
# never repaired, so it is lifted while their trees are repaired.
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin 10
foreach port {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port]
}

# SETUP AND HOLD REPAIR
set cts_setup_margin 0.1   ;# ns
set hold_margin 0.05       ;# ns
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
if {[catch {detailed_placement} message]} {
    save_stage cts.failed
    error "detailed placement after repair: $message"
}
optimize_mirroring
global_connect
check_placement
estimate_parasitics -placement

# CLOCK FIGURES
report_clock_figures cts

# TIMING AT BOTH CORNERS
set report $build/$level/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
report_corner_slacks cts
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
save_stage cts
