read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# TARGETS
# The trunk rule of the specification, and the longest wire that a trunk
# net may have below Metal4 where it drops to a cell pin.
set trunk_layers {Metal4 Metal5}
set trunk_width 0.40
set drop_length 6.0   ;# um, a row and a half

proc report {verdict name detail} {
    puts [format "%-4s %-24s %s" $verdict $name $detail]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# TRUNK NETS
# The trunk runs from each clock root through the last level of clock
# gates. A root is an input pin whose net reaches a clock pin (CLK, an
# SRAM's A_CLK or a partition's clk) through buffers and inverters. A trunk
# net is the root's own net, or a clock net found from it through buffers
# and inverters from which a clock gate or a partition's clk pin is reached.
proc repeater {iterm} {
    expr {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]}
}

proc driven_nets {iterm} {
    set nets {}
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
        }
    }
    return $nets
}

proc partition_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && [$master isBlock] && ![string match RM_IHPSG13_* [$master getName]]
        && [[$iterm getMTerm] getName] eq "clk"}
}

# Clock gates and partition clk pins below a net, through buffers and
# inverters, each as INSTANCE or INSTANCE/clk.
proc ends_below {net} {
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_*lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend ends [[$iterm getInst] getName]
        } elseif {[partition_pin $iterm]} {
            lappend ends [[$iterm getInst] getName]/clk
        } elseif {[repeater $iterm]} {
            foreach next [driven_nets $iterm] {
                lappend ends {*}[ends_below $next]
            }
        }
    }
    return $ends
}

proc clocks_below {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in {CLK A_CLK} || [partition_pin $iterm]} {
            return 1
        }
        if {[repeater $iterm]} {
            foreach next [driven_nets $iterm] {
                if {[clocks_below $next]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set roots {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [clocks_below [$bterm getNet]]} {
        lappend roots [$bterm getNet]
    }
}
set root_names [lsort [lmap net $roots {$net getName}]]
set expected_roots [expr {$::env(LEVEL) eq "ntg_top" ? {axi_aclk clk} : {clk}}]
report [expr {$root_names eq $expected_roots ? "PASS" : "FAIL"}] roots \
    "clock roots [join $root_names {, }] (expected [join $expected_roots {, }])"

set trunk_nets {}
set ends {}
foreach root $roots {
    set queue [list $root]
    set root_trunk 0
    set root_ends {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set below [ends_below $net]
        if {$net ne $root && ![llength $below]} continue
        lappend trunk_nets $net
        incr root_trunk
        lappend root_ends {*}$below
        foreach iterm [$net getITerms] {
            if {[repeater $iterm]} {
                lappend queue {*}[driven_nets $iterm]
            }
        }
    }
    set root_ends [lsort -unique $root_ends]
    puts [format "     %-24s %d trunk nets to %d clock gates and partition clk pins" [$root getName] $root_trunk [llength $root_ends]]
    lappend ends {*}$root_ends
}
set ends [lsort -unique $ends]
set all_ends 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        incr all_ends
    }
    foreach iterm [$inst getITerms] {
        if {[partition_pin $iterm] && [$iterm getNet] ne "NULL"} {
            incr all_ends
        }
    }
}
report [expr {[llength $ends] > 0 && [llength $ends] == $all_ends ? "PASS" : "FAIL"}] tree \
    "[llength $trunk_nets] trunk nets from [llength $roots] roots to [llength $ends] of the $all_ends clock gates and partition clk pins"

# RULE, LAYERS AND WIDTH OF EACH TRUNK NET
# Every wire of a trunk net on Metal4 and Metal5 must be at least the trunk
# width, and on other layers no longer than a drop to a pin. Vias and the
# router's small patches are left out.
set unrouted {}
set no_rule {}
set narrow {}
set low {}
set trunk_length 0.0
set drop_total 0.0
foreach net $trunk_nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        lappend no_rule $name
    } else {
        foreach layer $trunk_layers {
            set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
            if {$layer_rule eq "NULL" || [um [$layer_rule getWidth]] < $trunk_width - 0.001} {
                lappend no_rule "$name (rule [$rule getName] narrower than $trunk_width um on $layer)"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set width [um [expr {min([$box getDX], [$box getDY])}]]
            set length [um [expr {max([$box getDX], [$box getDY])}]]
            if {$layer in $trunk_layers} {
                if {$width < $trunk_width - 0.001 && $length > 2 * $trunk_width} {
                    lappend narrow [format "%s %s %.2f um wide, %.2f um long" $name $layer $width $length]
                }
                set trunk_length [expr {$trunk_length + $length}]
            } else {
                if {$length > $drop_length} {
                    lappend low [format "%s %s %.2f um" $name $layer $length]
                }
                set drop_total [expr {$drop_total + $length}]
            }
        }
    }
}
proc listing {items} {
    set text [join [lrange $items 0 4] "; "]
    if {[llength $items] > 5} {
        append text "; and [expr {[llength $items] - 5}] more"
    }
    return $text
}
report [expr {[llength $unrouted] ? "FAIL" : "PASS"}] routed \
    [expr {[llength $unrouted] ? "[llength $unrouted] trunk nets without wires: [listing $unrouted]" : "every trunk net has wires"}]
report [expr {[llength $no_rule] ? "FAIL" : "PASS"}] trunk_rule \
    [expr {[llength $no_rule] ? "[llength $no_rule] trunk nets without the rule: [listing $no_rule]" : "every trunk net carries a rule of $trunk_width um on [join $trunk_layers { and }]"}]
report [expr {[llength $narrow] ? "FAIL" : "PASS"}] trunk_width \
    [expr {[llength $narrow] ? "[llength $narrow] wires below $trunk_width um: [listing $narrow]" : [format "%.0f um of trunk wire on %s, none below %.2f um" $trunk_length [join $trunk_layers { and }] $trunk_width]}]
report [expr {[llength $low] ? "FAIL" : "PASS"}] trunk_layers \
    [expr {[llength $low] ? "[llength $low] wires below Metal4 longer than $drop_length um: [listing $low]" : [format "%.0f um below Metal4 in drops to pins, none longer than %.1f um" $drop_total $drop_length]}]

# VERDICT
if {$failures} {
    puts "check_trunks: $failures failed"
    exit 1
}
puts "check_trunks: all passed"
