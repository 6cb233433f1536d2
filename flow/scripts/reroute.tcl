source flow/scripts/trunks.tcl

# CLOCK NETS
# Every net from each clock root (trunks.tcl) through buffers, inverters
# and clock gates.
# Repairs on a routed database keep out of them. Run signoff-1 resized and
# moved cells on the tree, rerouted its nets incrementally and left four
# clock nets open and the trunk rule's spacing broken.
proc clock_net_set {block} {
    set nets [dict create]
    set queue [clock_roots $block]
    if {![llength $queue]} {
        error "no clock root found"
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![regexp {^sg13g2_(buf|inv|dlygate|[a-z]*lgcp)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# TOP ROUTING AFTER A REPAIR
# At the top, the trunk nets are held from before the incremental global
# route, which may otherwise take the trunk rule off an untouched net to
# ease congestion (GRT-0273). A top repair that touches more than
# full_reroute_nets nets routes every signal net again from the guides,
# since an incremental detailed route of that size converged far more
# slowly than a full route.
set ::top_reroute [expr {$::level eq "ntg_top"}]
set ::full_reroute_nets 1000

proc hold_trunks {block} {
    global level
    set ::held_trunks {}
    set unrouted {}
    foreach net [trunk_nets $block] {
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        } else {
            hold_net $net
            lappend ::held_trunks $net
        }
    }
    puts "RESULT $level held_trunk_nets [llength $::held_trunks] before_global_route unrouted_trunk_nets [llength $unrouted] $unrouted"
}

# SNAPSHOT
# Each cell's master and place, and each net's pins, so that the nets that
# a repair touches can be found and routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc take_snapshot {block} {
    set ::before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set ::before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    set ::before_nets [dict create]
    foreach net [$block getNets] {
        dict set ::before_nets [$net getName] [net_pins $net]
    }
}

# Every placed cell is locked, so that legalization moves only the cells
# that a repair adds or resizes, and the clock tree and its wires stay as
# routed.
proc lock_cells {block} {
    set ::locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
    if {$::top_reroute} {
        hold_trunks $block
    }
}

proc legalize_changed_cells {block} {
    foreach inst $::locked {
        set name [$inst getName]
        if {[dict exists $::before_cells $name] && [lindex [dict get $::before_cells $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst $::locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement_unless_held
}

# check_placement reads a held trunk net's via stacks as blocking the pins
# of the cells that they reach (DPL-0010), so with trunks held the check
# runs once they are released, after the route.
proc check_placement_unless_held {} {
    if {![info exists ::held_trunks]} {
        check_placement
    }
}

# A net whose pins changed, or one of whose cells moved or changed size.
proc touched_nets {block} {
    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::before_cells $name]
            && [dict get $::before_cells $name] eq [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}

# POINT SEGMENTS
# An incremental detailed route can leave one segment of a rewritten net as
# a single point, which opens the net though its pins are unchanged (run
# signoff-2: four trunk nets in the partition and three at the top). The
# DEF shows them as a path of one point with no via.
proc point_segment_nets {block file} {
    write_def $file
    set channel [open $file]
    set names {}
    set inside 0
    set name ""
    while {[gets $channel line] >= 0} {
        if {!$inside} {
            set inside [regexp {^NETS } $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} continue
        if {[regexp {(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+(?: TAPER| TAPERRULE \S+| STYLE \d+)* \( -?\d+ -?\d+(?: -?\d+)? \)\s*;?\s*$} $line]} {
            lappend names $name
        }
    }
    close $channel
    file delete $file
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "point segment on net $name, which the database does not name"
        }
        lappend nets $net
    }
    return $nets
}

# ANTENNAS AND POINT SEGMENTS
# After an incremental detailed route, each round repairs the antennas, or
# else takes the wires off the nets with a point segment, and routes again,
# for up to five rounds.
proc route_again {block drc_report} {
    global build level min_routing_layer max_routing_layer
    for {set round 1} {$round <= 5} {incr round} {
        utl::teeStringBegin
        check_antennas
        set antenna_log [utl::teeStringEnd]
        if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
            error "check_antennas printed no count"
        }
        set point_nets [point_segment_nets $block $build/$level/points.def]
        puts "RESULT $level route_again round $round antenna_nets $antenna_nets point_segment_nets [llength $point_nets] [lmap net $point_nets {$net getName}]"
        if {$antenna_nets == 0 && [llength $point_nets] == 0} break
        remove_fillers
        if {$antenna_nets > 0} {
            repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
        } else {
            set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
            global_route -start_incremental
            foreach net $point_nets {
                odb::dbWire_destroy [$net getWire]
            }
            global_route -end_incremental
            set_routing_layers -signal $min_routing_layer-$max_routing_layer
        }
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        route_with_trunks $block $drc_report
    }
    release_trunks
    check_antennas
    set point_nets [point_segment_nets $block $build/$level/points.def]
    puts "RESULT $level route_again point_segment_nets [llength $point_nets]"
}

# Ends an incremental global route begun before a repair: the given nets
# lose their wires, the fill goes back, and the detailed router and
# route_again finish them. The trunk nets keep their wires unless the
# repair changed them, since route_with_trunks holds them at their drawn
# width. Given to the router as wires, an unchanged trunk net read as
# default width, and run signoff-3 put 120 signals on the next track, 0.18 um
# from its 0.40 um edge, without a violation of its own.
proc reroute_nets {block nets drc_report} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    if {$::top_reroute && [llength $nets] > $::full_reroute_nets} {
        set count 0
        set unguided {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                if {![llength [$net getGuides]]} {
                    lappend unguided [$net getName]
                }
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
        puts "RESULT $::level full_reroute unwired_nets $count unguided [llength $unguided]"
        if {[llength $unguided]} {
            error "routed nets without global route guides: [lrange $unguided 0 19]"
        }
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set held [info exists ::held_trunks]
    check_placement_unless_held
    route_with_trunks $block $drc_report
    route_again $block $drc_report
    if {$held} {
        check_placement
    }
}

# Case analysis makes scan_en and test_mode constant, and constant nets are
# never repaired, so it is lifted while repair_design runs.
proc repair_design_all_modes {args} {
    foreach port {scan_en test_mode} {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$args
    foreach port {scan_en test_mode} {
        set_case_analysis 0 [get_ports $port]
    }
}

proc router_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
