# CLOCK TRUNKS IN DETAILED ROUTING
# The detailed router takes no layer range for a net, and it leaves a trunk
# net's Metal4 and Metal5 guides wherever a lower track is shorter (run
# signoff-6: 41 wires below Metal4, up to 37.64 um of Metal3 between two clock
# gates of one row). The trunk nets are therefore routed first, alone and on
# Metal4 and Metal5 only, in a stage of their own (trunk_route.tcl). Every
# later detailed route holds them as special wires of their drawn width,
# which the router neither moves nor reads too narrow.

# CLOCK ROOTS AND TRUNK NETS
# A clock root is an input port whose net reaches a clock pin through
# buffers and inverters: clk at the partition, clk and axi_aclk at the top.
# The trunk runs from each root through the last level of clock gates: the
# root's own net, and every clock net from which a clock gate or the clk pin
# of a hardened partition is reached through buffers and inverters. SRAMs
# are blocks too, but their clock pins are leaves of the register tree.
proc repeater_nets {iterm} {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        return {}
    }
    lmap output [[$iterm getInst] getITerms] {
        expr {[$output isOutputSignal] && [$output getNet] ne "NULL" ? [$output getNet] : [continue]}
    }
}

proc partition_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master isBlock] && ![string match RM_IHPSG13_* [$master getName]] && [[$iterm getMTerm] getName] eq "clk"}
}

proc trunk_end {iterm} {
    expr {[$iterm isInputSignal] && ([string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]] || [partition_clock_pin $iterm])}
}

proc clock_pin {iterm} {
    set pin [[$iterm getMTerm] getName]
    expr {[$iterm isInputSignal] && ($pin in {CLK A_CLK} || [partition_clock_pin $iterm])}
}

proc reaches {net test} {
    foreach iterm [$net getITerms] {
        if {[$test $iterm]} {
            return 1
        }
        foreach next [repeater_nets $iterm] {
            if {[reaches $next $test]} {
                return 1
            }
        }
    }
    return 0
}

proc clock_roots {block} {
    lmap bterm [$block getBTerms] {
        set net [$bterm getNet]
        expr {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [reaches $net clock_pin] ? $net : [continue]}
    }
}

proc find_trunk_nets {block} {
    set trunk {}
    foreach root [clock_roots $block] {
        set queue [list $root]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {$net ne $root && ![reaches $net trunk_end]} continue
            lappend trunk $net
            foreach iterm [$net getITerms] {
                lappend queue {*}[repeater_nets $iterm]
            }
        }
    }
    return $trunk
}

proc trunk_nets {block} {
    lmap net [$block getNets] {
        set rule [$net getNonDefaultRule]
        expr {$rule ne "NULL" && [$rule getName] eq "clock_trunk" ? $net : [continue]}
    }
}

# A parked net is special and has no guides, so the router leaves it alone.
# It stops on the guides of a special net (DRT-0218), so they are kept aside
# and made again afterwards.
proc park_net {net} {
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set ::parked_guides [$net getName] $guides
    $net clearGuides
    $net setSpecial
}

proc unpark_net {net} {
    $net clearSpecial
    foreach entry [dict get $::parked_guides [$net getName]] {
        lassign $entry layer via_layer box congested to_pin jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $to_pin
        $guide setIsJumper $jumper
    }
    dict unset ::parked_guides [$net getName]
}

# The router's patches on a wire, which the path iterator skips. Each is
# written as a path of one point and a box relative to it (opcodes PATH,
# X, Y, RECT and three operands), and a patch written otherwise stops the
# stage. Held without their patches, the trunk wires let the router put
# signal wires into the patches on their via stacks.
proc wire_patches {wire} {
    set layers [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set layers [$layer getId] $layer
    }
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 31) != 14} continue
        set path [expr {$i - 3}]
        if {$path < 0 || ([$wire getOpcode $path] & 31) != 0
            || ([$wire getOpcode [expr {$i - 2}]] & 31) != 4 || ([$wire getOpcode [expr {$i - 1}]] & 31) != 5} {
            error "patch of net [[$wire getNet] getName] at opcode $i is not on a path of its own"
        }
        lassign [$wire getCoord [expr {$i - 1}]] x y
        set offsets [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
        lappend patches [list [dict get $layers [$wire getData $path]] \
            [expr {$x + [lindex $offsets 0]}] [expr {$y + [lindex $offsets 1]}] \
            [expr {$x + [lindex $offsets 2]}] [expr {$y + [lindex $offsets 3]}]]
    }
    return $patches
}

# A held net is parked with its wire copied into special wires. The router
# reads no regular wire of a special net and removed it in a trial, so the
# wire is detached meanwhile. Each special wire keeps its exact box, with
# square ends, since the router reads a special path by its centre line.
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    set wire [$net getWire]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set via_box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}] STRIPE
                continue
            }
            set dx [expr {[$shape xMax] - [$shape xMin]}]
            set dy [expr {[$shape yMax] - [$shape yMin]}]
            if {$dx > $dy} {
                set direction $::odb::dbSBox_HORIZONTAL
                set width $dy
            } else {
                set direction $::odb::dbSBox_VERTICAL
                set width $dx
            }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] STRIPE $direction $width
        }
    }
    foreach patch [wire_patches $wire] {
        lassign $patch layer x1 y1 x2 y2
        if {$x2 - $x1 > $y2 - $y1} {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_HORIZONTAL [expr {$y2 - $y1}]
        } else {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $::odb::dbSBox_VERTICAL [expr {$x2 - $x1}]
        }
    }
    $wire detach
    dict set ::held_wires [$net getName] $wire
    park_net $net
}

proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    [dict get $::held_wires [$net getName]] attach $net
    dict unset ::held_wires [$net getName]
    unpark_net $net
}

# The router keeps pin access points in the database. With special nets
# among the signal nets it crashed writing them back (odb::dbITerm::
# setAccessPoint), so they are cleared and found again by each route.
proc clear_access_points {block} {
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
}

proc route_pass {block drc_report} {
    clear_access_points $block
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    return $violations
}

# Detailed route of a stage that starts from routed trunk nets. The router
# reads the design once a session, and it stopped (DRT-0053) when a trunk
# net held in one route was routed in the next, after an antenna repair
# had put a diode on it. The trunk nets are therefore held from the first
# route of a session until release_trunks, and antenna repair passes over
# them meanwhile. A trunk net that has no wire at the first route (one that
# a repair changed) is routed with the signal nets and named, and the trunk
# check will judge it.
proc route_with_trunks {block drc_report} {
    global level min_routing_layer max_routing_layer
    if {![info exists ::held_trunks]} {
        set ::held_trunks {}
        set rerouted {}
        foreach net [trunk_nets $block] {
            if {[$net getWire] eq "NULL"} {
                lappend rerouted [$net getName]
            } else {
                hold_net $net
                lappend ::held_trunks $net
            }
        }
        puts "RESULT $level held_trunk_nets [llength $::held_trunks] rerouted_trunk_nets [llength $rerouted] $rerouted"
    }
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    return [route_pass $block $drc_report]
}

proc release_trunks {} {
    if {![info exists ::held_trunks]} return
    foreach net $::held_trunks {
        release_net $net
    }
    unset ::held_trunks
}
