set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level/settings.tcl
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc report {verdict name detail} {
    puts [format "%-4s %-22s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc check {name condition detail} {
    report [expr {$condition ? "PASS" : "FAIL"}] $name $detail
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# TARGETS
# The specification's floorplan and scan targets for each level.
set targets(port_engine) {
    utilization_max 56.0
    utilization_min 46.0
    max_routing_layer TopMetal1
    srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    logic_band 100.0
    keepout 10.0
    scan_chains 8
}
set targets(ntg_top) {
    utilization_max 56.0
    max_routing_layer TopMetal2
    srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
    logic_band 60.0
    keepout 10.0
    channel 29.76
    scan_chains 8
}
array set target $targets($level)

# INSTANCES BY KIND
set macros {}
set partitions {}
set cell_area 0
set flops {}
set other_sequentials {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "port_engine"} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match sg13g2_decap* $name] && ![string match sg13g2_fill* $name]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {[string match sg13g2_*df* $name]} {
        lappend flops $inst
    } elseif {![$master isBlock] && [$master isSequential] && ![string match sg13g2_*lgcp* $name] && ![string match sg13g2_dl* $name]} {
        lappend other_sequentials $inst
    }
}

# UTILIZATION
# Standard cells and macros over the core, without fill, taps or decap.
# The top counts its own area: the core less the partitions.
set macro_area 0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst $partitions {
    set box [$inst getBBox]
    set core_area [expr {$core_area - [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, area %.0f um2)" $utilization $cell_area $macro_area $core_area]
check utilization [expr {$utilization <= $target(utilization_max)}] "$detail, at most $target(utilization_max)%"
if {[info exists target(utilization_min)]} {
    check utilization_floor [expr {$utilization >= $target(utilization_min)}] "$detail, at least $target(utilization_min)% or the outline is oversized"
}
check settings_utilization [expr {$utilization_target == $target(utilization_max)}] "flow target $utilization_target%"

# OUTLINE
# The outline is the one that the settings derive, on the site and row grid.
set site [[lindex [$block getRows] 0] getSite]
if {$level eq "port_engine"} {
    set on_grid [expr {[$core dx] % [$site getWidth] == 0 && [$core dy] % [$site getHeight] == 0}]
    check outline [expr {$on_grid && abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}] \
        "core [box_um $core], settings $core_width x $core_height um"
} else {
    lassign $core_box x0 y0 x1 y1
    set matches [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001
        && abs([um [$core xMin]] - $x0) < 0.001 && abs([um [$core yMin]] - $y0) < 0.001
        && abs([um [$core xMax]] - $x1) < 0.001 && abs([um [$core yMax]] - $y1) < 0.001}]
    check outline $matches "die [box_um $die], core [box_um $core], settings $die_width x $die_height um"
    set ratio [expr {double([$die dx]) / [$die dy]}]
    check die_ratio [expr {$ratio >= 2.8 && $ratio <= 3.3}] [format "%.2f:1, about 3:1" $ratio]
}

# MACROS
set macro_masters [lsort [lmap inst $macros {[$inst getMaster] getName}]]
check macro_set [expr {$macro_masters eq [lsort $target(srams)]}] "found $macro_masters"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check orientation:$name [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient], unrotated with pins on the south edge"

    # The pins, on the macro's south edge when unrotated, face a band of
    # logic clear of other macros and the core's edge.
    set band [expr {round($target(logic_band) * $dbu)}]
    if {[$inst getOrient] in {R0 MY}} {
        set band_top [$box yMin]
        set band_bottom [expr {$band_top - $band}]
    } else {
        set band_bottom [$box yMax]
        set band_top [expr {$band_bottom + $band}]
    }
    set clear [expr {$band_bottom >= [$core yMin] && $band_top <= [$core yMax]}]
    foreach other [concat $macros $partitions] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMax] > $band_bottom && [$other_box yMin] < $band_top
            && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
            set clear 0
        }
    }
    check pins_face_logic:$name $clear "[format %.0f $target(logic_band)] um of logic band at the pins of [box_um $box]"

    # A hard placement blockage of the keep-out around it, and no cell in it.
    set margin [expr {round($target(keepout) * $dbu)}]
    set zone_x0 [expr {max([$core xMin], [$box xMin] - $margin)}]
    set zone_y0 [expr {max([$core yMin], [$box yMin] - $margin)}]
    set zone_x1 [expr {min([$core xMax], [$box xMax] + $margin)}]
    set zone_y1 [expr {min([$core yMax], [$box yMax] + $margin)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        if {![$blockage isSoft] && [$blocked xMin] <= $zone_x0 && [$blocked yMin] <= $zone_y0
            && [$blocked xMax] >= $zone_x1 && [$blocked yMax] >= $zone_y1} {
            set covered 1
        }
    }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > $zone_x0 && [$other_box xMin] < $zone_x1
            && [$other_box yMax] > $zone_y0 && [$other_box yMin] < $zone_y1} {
            incr intruders
        }
    }
    check keepout:$name [expr {$covered && $intruders == 0}] \
        "[format %.0f $target(keepout)] um blockage [expr {$covered ? "present" : "missing"}], $intruders cells inside"
}

# PINS
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [[$shape getTechLayer] getName]]
        }
    }
    return {}
}

proc pin_side {bterm} {
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {$x0 eq ""} {
        return unplaced
    }
    set die [$::block getDieArea]
    if {$y1 >= [$die yMax]} { return north }
    if {$y0 <= [$die yMin]} { return south }
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    return inside
}

proc pin_x {bterm} {
    lassign [pin_box $bterm] x0 y0 x1 y1
    um [expr {($x0 + $x1) / 2}]
}

set misplaced {}
set layer_misses {}
set max_level [[$tech findLayer $target(max_routing_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    set x [expr {$side eq "unplaced" ? -1 : [pin_x $bterm]}]
    set layer [lindex [pin_box $bterm] 4]
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
        lappend layer_misses $name
    }
    if {$level eq "port_engine"} {
        set column_west [expr {$core_width - $east_column_width}]
        if {[string match lane_* $name]} {
            set good [expr {$side eq "south"}]
        } else {
            set good [expr {$side eq "north" && $x >= $column_west && $x <= $core_width}]
        }
    } else {
        lassign $partition_origin x0 y0
        if {[regexp {^lane([0-3])_} $name -> lane]} {
            set west [expr {$x0 + $lane * $partition_pitch}]
            set good [expr {$side eq "south" && $x >= $west && $x <= $west + 1200.0}]
        } elseif {$name eq "clk"} {
            set good [expr {$side eq "north" && abs($x - [um [$die dx]] / 2) < 1.0}]
        } else {
            set good [expr {$side eq "north"}]
        }
    }
    if {!$good} {
        lappend misplaced "$name ($side)"
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"

# PARTITIONS
if {$level eq "ntg_top"} {
    set ordered {}
    foreach inst $partitions {
        set number 0
        foreach bit {1 0} {
            set tie ""
            foreach iterm [[[$inst findITerm port_id\[$bit\]] getNet] getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {$master in {sg13g2_tiehi sg13g2_tielo}} {
                    set tie $master
                }
            }
            set number [expr {2 * $number + ($tie eq "sg13g2_tiehi")}]
        }
        lappend ordered [list $number [[$inst getBBox] xMin] $inst]
    }
    set ordered [lsort -integer -index 0 $ordered]
    check partition_count [expr {[llength $ordered] == 4}] "[llength $ordered] partitions"
    check partition_order [expr {[lmap entry $ordered {lindex $entry 1}] eq [lsort -integer [lmap entry $ordered {lindex $entry 1}]]}] \
        "west to east by port_id"
    set previous ""
    foreach entry $ordered {
        lassign $entry number x inst
        set box [$inst getBBox]
        set on_grid [expr {([$box xMin] - [$core xMin]) % [$site getWidth] == 0 && ([$box yMin] - [$core yMin]) % [$site getHeight] == 0}]
        set size_matches [expr {abs([um [$box getDX]] - $partition_width) < 0.001 && abs([um [$box getDY]] - $partition_height) < 0.001}]
        check partition_grid:$number [expr {$on_grid && $size_matches && [$inst getOrient] eq "R0"}] \
            "origin [box_um $box], [$inst getOrient], settings $partition_width x $partition_height um"
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [$previous xMax]}]]
            check channel:$number [expr {abs($channel - $target(channel)) < 0.001}] [format "%.2f um" $channel]
        }
        set previous $box
    }

    # Top SRAMs stay off each partition's pin column and off the clock drop.
    set clock_x [pin_x [$block findBTerm clk]]
    foreach inst $macros {
        set box [$inst getBBox]
        set clear [expr {[um [$box xMin]] > $clock_x || [um [$box xMax]] < $clock_x}]
        foreach entry $ordered {
            set partition_box [[lindex $entry 2] getBBox]
            set column_west [expr {[um [$partition_box xMax]] - $east_column_width}]
            if {[um [$box xMax]] > $column_west && [um [$box xMin]] < [um [$partition_box xMax]]} {
                set clear 0
            }
        }
        check off_columns:[$inst getName] $clear "[box_um $box], clock pin at [format %.2f $clock_x]"
    }

    # Plain channels. No top cell lies between or beside the partitions, and
    # in the south band below them only cells on a lane path.
    set partition_boxes [lmap entry [lsort -integer -index 1 $ordered] {[lindex $entry 2] getBBox}]
    set regions {}
    set west [$core xMin]
    foreach box $partition_boxes {
        lappend regions [list $west [$box yMin] [$box xMin] [$box yMax]]
        set west [$box xMax]
    }
    set band_top [tcl::mathfunc::min {*}[lmap box $partition_boxes {$box yMin}]]
    set strip_bottom [tcl::mathfunc::max {*}[lmap box $partition_boxes {$box yMax}]]
    lappend regions [list $west $band_top [$core xMax] $strip_bottom]
    # Lane paths: the cells on each lane port's net and on every buffer,
    # inverter or delay chain from it. Repair puts the lane ports' fanout and
    # hold buffers in the band (run signoff-3: 156 such buffers).
    set lane_cells [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^lane[0-3]_} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend queue [$bterm getNet]
        }
    }
    set seen_nets [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set lane_cells [$inst getName] 1
            if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND}} {
                    lappend queue $next
                }
            }
        }
    }

    set in_channels {}
    set in_band {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        foreach region $regions {
            lassign $region x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend in_channels [$inst getName]
                break
            }
        }
        if {[$box yMin] < $band_top && ![dict exists $lane_cells [$inst getName]]} {
            lappend in_band [$inst getName]
        }
    }
    check plain_channels [expr {[llength $in_channels] == 0}] \
        "[llength $in_channels] top cells between or beside the partitions[expr {[llength $in_channels] ? ": [join [lrange $in_channels 0 4] {, }]" : ""}]"
    check south_band [expr {[llength $in_band] == 0}] \
        "[llength $in_band] cells below the partitions off the lane paths[expr {[llength $in_band] ? ": [join [lrange $in_band 0 4] {, }]" : ""}]"

    # The top's logic lives in its strip above the partitions, so its
    # utilization is also taken over the strip alone.
    set strip_area [expr {[um [$core dx]] * [um [expr {[$core yMax] - $strip_bottom}]]}]
    set strip_utilization [expr {100.0 * ($cell_area + $macro_area) / $strip_area}]
    check utilization_strip [expr {$strip_utilization <= $target(utilization_max)}] \
        [format "%.1f%% of the strip (%.0f um2), at most %.1f%%" $strip_utilization $strip_area $target(utilization_max)]
}

# ROUTING LAYERS
check routing_setting [expr {$max_routing_layer eq $target(max_routing_layer)}] "flow routes $min_routing_layer to $max_routing_layer"
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
                dict set high [$net getName] [$layer getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
                dict set high [$net getName] [$layer getName]
            }
        }
    }
}
check routing_layers [expr {[dict size $high] == 0 && [llength $layer_misses] == 0}] \
    "up to $target(max_routing_layer): [dict size $high] nets and [llength $layer_misses] pins above"

# SCAN
check scan_flops [expr {[llength $other_sequentials] == 0 && [llength $flops] > 0
    && [llength [lsearch -all -inline -not [lmap inst $flops {[$inst getMaster] getName}] sg13g2_sdfrbpq_1]] == 0}] \
    "[llength $flops] flops, all sg13g2_sdfrbpq_1 expected; [llength $other_sequentials] other sequential cells"

# Trace each chain from its scan input through scan flops and partitions.
# Loads of a net, looking through buffers, inverters and lockup latches.
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|dlygate|dllrq)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A D}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[next_loads [$output getNet]]
                }
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net at a scan output, looking back through buffers and inverters.
proc port_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
}

# The chains are stitched once a scan input drives a scan flop or a partition.
set stitched 0
set first [$block findBTerm "scan_in\[0\]"]
if {$first ne "NULL" && [$first getNet] ne "NULL"} {
    foreach iterm [next_loads [$first getNet]] {
        if {[[$iterm getMTerm] getName] in {SCD "scan_in\[0\]"}} {
            set stitched 1
        }
    }
}
if {!$stitched} {
    report FAIL scan_chains "not stitched, so no chain can be traced"
} else {
    set visited [dict create]
    set lengths {}
    set broken {}
    for {set chain 0} {$chain < $target(scan_chains)} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$bterm eq "NULL" || $output eq "NULL"} {
            lappend broken "chain $chain has no scan ports"
            continue
        }
        set net [$bterm getNet]
        set length 0
        while {1} {
            if {[port_net $output] eq $net} break
            set next ""
            foreach iterm [next_loads $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD" || ([[$inst getMaster] getName] eq "port_engine" && $pin eq "scan_in\[$chain\]")} {
                    set next $iterm
                }
            }
            set key [expr {$next eq "" ? "" : "[[$next getInst] getName]/[[$next getMTerm] getName]"}]
            if {$next eq "" || [dict exists $visited $key]} {
                lappend broken "chain $chain stops after $length cells"
                break
            }
            set inst [$next getInst]
            dict set visited $key $chain
            if {[[$inst getMaster] getName] eq "port_engine"} {
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            } else {
                set net [[$inst findITerm Q] getNet]
                incr length
            }
        }
        lappend lengths $length
    }
    set unchained [expr {[llength $flops] - [tcl::mathop::+ 0 {*}$lengths]}]
    check scan_chains [expr {[llength $broken] == 0 && $unchained == 0}] \
        "lengths $lengths, $unchained flops outside the chains[expr {[llength $broken] ? "; [join $broken {; }]" : ""}]"
    # Shift time follows the longest chain, which may exceed the mean by 1%.
    if {[llength $lengths]} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
        check scan_balance [expr {$longest <= max($mean * 1.01, ceil($mean))}] \
            [format "longest chain %d, mean %.1f" $longest $mean]
    }
}

# VERDICT
if {$failures} {
    puts "check_floorplan $level: $failures failed"
    exit 1
}
puts "check_floorplan $level: all passed"
