source flow/scripts/corners.tcl
source flow/scripts/reroute.tcl
load_stage eco_round
set block [ord::get_db_block]

# PARTITION PIN DIODES
# The global route places a diode beside each partition input and beside
# each gate that a partition output drives (antennas.tcl). The repair and
# ECO rounds then add buffers on those nets with no diode, and the kit's
# antenna deck passes them, since it counts the partition's driver though
# only a higher metal joins it. A stricter reading of the deck found 9 such
# gates in the top of run signoff-6, at ratios up to 859 against 200, all
# on nets with no diode. This stage places the diodes that are missing after
# the last ECO round and routes their nets again. A pin counts as served by
# a diode on its net within 50 um, since the diodes placed at the partition
# pins are legalized out of the partition's footprint, up to 50 um away.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set reach [ord::microns_to_dbu 50.0]
set targets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "port_engine"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm isInputSignal]} {
            lappend targets $net $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getName] ni {port_engine sg13g2_antennanp}} {
                    lappend targets $net $sink
                }
            }
        }
    }
}

# SRAM INPUT DIODES
# Likewise for each untied SRAM input, whose diode from the global route may
# now sit behind a repair buffer.
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "A_CLK"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend targets $net $iterm
        }
    }
}

remove_fillers
take_snapshot $block

# TRUNK PIN ACCESS
# The router enters each partition's clk pin from the trunk at the default
# width, on a path of its own 2.2 um long. Such a path of a trunk net on
# Metal4 or Metal5 is encoded again with the net's rule, so that it has the
# trunk width, before the trunks are held. A path of 0.8 um or less is a via
# landing and keeps its width. A signal wire that the wider path comes too
# close to is routed again around the held trunk. The router's own checker
# reads a path with a rule at the default width once the trunks are
# released, so the spacing is measured here from the wires' shapes.
proc trunk_rule_paths {net min_length} {
    set wire [$net getWire]
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
        }
    }

    # The decoder gives a patch's offsets only by reference, so they are
    # read from the wire's data above, in the same order.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 { lappend items [list path [$decoder getLayer] [$decoder getWireType] {}] }
            1 { lappend items [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] }
            2 { lappend items [list short [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] }
            3 { lappend items [list virtual [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]] }
            4 { lappend items [list point [$decoder getPoint] [$decoder getJunctionId]] }
            5 { lappend items [list point [$decoder getPoint_ext] [$decoder getJunctionId]] }
            6 { lappend items [list via [$decoder getVia] [$decoder getJunctionId]] }
            7 { lappend items [list tech_via [$decoder getTechVia] [$decoder getJunctionId]] }
            8 {
                set rects [lassign $rects rect]
                lappend items [list rect $rect]
            }
            9 { lappend items [list iterm [$decoder getITerm]] }
            10 { lappend items [list bterm [$decoder getBTerm]] }
            11 { lset items end end+1 [$decoder getRule] }
            default { error "wire opcode $op on [$net getName]" }
        }
    }

    # Paths with a segment longer than min_length, and the extent of each
    set places [dict create]
    set long_paths {}
    set extents [dict create]
    set path -1
    set last {}
    foreach item $items {
        switch [lindex $item 0] {
            path {
                incr path
                set last {}
            }
            junction - short - virtual {
                incr path
                set last [dict get $places [lindex $item 3]]
            }
            point {
                set place [lrange [lindex $item 1] 0 1]
                dict set places [lindex $item 2] $place
                dict lappend extents $path {*}$place
                if {[llength $last] && abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1]) > $min_length} {
                    lappend long_paths $path
                }
                set last $place
            }
            via - tech_via {
                dict set places [lindex $item 2] $last
            }
        }
    }

    set rule [$net getNonDefaultRule]
    set boxes {}
    set path -1
    set junctions [dict create]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        switch [lindex $item 0] {
            path - junction - short - virtual {
                lassign $item kind layer type junction path_rule
                incr path
                if {$path_rule eq "" && [$layer getName] in {Metal4 Metal5} && $path in $long_paths} {
                    set path_rule [$rule getLayerRule $layer]
                    set xs {}
                    set ys {}
                    foreach {x y} [dict get $extents $path] {
                        lappend xs $x
                        lappend ys $y
                    }
                    set half [expr {[$path_rule getWidth] / 2}]
                    lappend boxes [list $layer [expr {[tcl::mathfunc::min {*}$xs] - $half}] \
                        [expr {[tcl::mathfunc::min {*}$ys] - $half}] [expr {[tcl::mathfunc::max {*}$xs] + $half}] \
                        [expr {[tcl::mathfunc::max {*}$ys] + $half}] [expr {max([$layer getSpacing], [$path_rule getSpacing])}]]
                }
                set rule_arg [expr {$path_rule eq "" ? {} : [list $path_rule]}]
                switch $kind {
                    path { $encoder newPath $layer $type {*}$rule_arg }
                    junction { $encoder newPath [dict get $junctions $junction] $type {*}$rule_arg }
                    short { $encoder newPathShort [dict get $junctions $junction] $layer $type {*}$rule_arg }
                    virtual { $encoder newPathVirtualWire [dict get $junctions $junction] $layer $type {*}$rule_arg }
                }
            }
            point { dict set junctions [lindex $item 2] [$encoder addPoint {*}[lindex $item 1]] }
            via { dict set junctions [lindex $item 2] [$encoder addVia [lindex $item 1]] }
            tech_via { dict set junctions [lindex $item 2] [$encoder addTechVia [lindex $item 1]] }
            rect { $encoder addRect {*}[lindex $item 1] }
            iterm { $encoder addITerm [lindex $item 1] }
            bterm { $encoder addBTerm [lindex $item 1] }
        }
    }
    $encoder end
    return $boxes
}

# Nets other than the trunk's with a wire shape or special box on the box's
# layer closer than its spacing. Each box is {layer x_min y_min x_max y_max
# spacing}, and a via counts on both of its metal layers.
proc too_close {a_box b_x_min b_y_min b_x_max b_y_max} {
    lassign $a_box layer x_min y_min x_max y_max spacing
    set dx [expr {max(0, $b_x_min - $x_max, $x_min - $b_x_max)}]
    set dy [expr {max(0, $b_y_min - $y_max, $y_min - $b_y_max)}]
    expr {$dx * $dx + $dy * $dy < $spacing * $spacing}
}

proc shape_layers {shape} {
    if {![$shape isVia]} {
        return [list [$shape getTechLayer]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    list [$via getBottomLayer] [$via getTopLayer]
}

proc trunk_neighbours {block boxes} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} continue
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} continue
                    foreach box $boxes {
                        if {[$sbox getTechLayer] eq [lindex $box 0]
                            && [too_close $box [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                            dict set found [$net getName] $net
                        }
                    }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                foreach box $boxes {
                    if {[lindex $box 0] in [shape_layers $shape]
                        && [too_close $box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                        dict set found [$net getName] $net
                    }
                }
            }
        }
    }
    return $found
}

set trunk_boxes {}
set widened {}
foreach net [trunk_nets $block] {
    foreach box [trunk_rule_paths $net [ord::microns_to_dbu 0.80]] {
        lappend widened [$net getName]
        lappend trunk_boxes $box
    }
}
set neighbours [trunk_neighbours $block $trunk_boxes]
puts "RESULT $level diodes trunk_rule_paths [llength $widened] $widened"
puts "RESULT $level diodes trunk_neighbours [dict size $neighbours] [dict keys $neighbours]"
foreach name [dict keys $neighbours] {
    if {[[dict get $neighbours $name] isSpecial]} {
        error "special net $name is closer than its spacing to a trunk path given the rule"
    }
}

lock_cells $block
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
global_route -start_incremental

set index 0
set added {}
foreach {net pin} $targets {
    set box [$pin getBBox]
    set covered 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        set diode_box [$iterm getBBox]
        if {abs([$diode_box xMin] - [$box xMin]) <= $reach && abs([$diode_box yMin] - [$box yMin]) <= $reach} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    while {[$block findInst partition_diode_late_$index] ne "NULL"} {
        incr index
    }
    set cell [odb::dbInst_create $block $diode_master partition_diode_late_$index]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    lappend added "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
puts "RESULT $level diodes partition_and_sram_pins [expr {[llength $targets] / 2}] added [llength $added] $added"
global_connect
legalize_changed_cells $block

set touched [dict merge [touched_nets $block] $neighbours]
puts "RESULT $level diodes rerouted_nets [dict size $touched]"
reroute_nets $block [dict values $touched] $build/$level/diodes_drc.rpt

puts "RESULT $level diodes drc_violations [router_violations $build/$level/diodes_drc.rpt]"
set neighbours [trunk_neighbours $block $trunk_boxes]
puts "RESULT $level diodes trunk_spacing_violations [dict size $neighbours] [dict keys $neighbours]"
if {[dict size $neighbours]} {
    error "nets closer than their spacing to a trunk path given the rule: [dict keys $neighbours]"
}

save_stage diodes
