set check FLAT
set analysis flat
source scripts/load_top.tcl

# ANNOTATION
# Drivers without parasitics are counted and shown. Each level's sign-off
# run judges its own annotation, so the count here is reported only.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FLAT FAIL $mode $corner: the annotation report could not be read"
    exit 1
}

# CLOCK SKEW
# Spreads of the clock arrivals, late and early, at the rising-edge register
# clock pins of three groups: the top's own clk registers, the aclk
# registers that exchange data with clk registers together with those clk
# registers, and for each partition its registers that face a top register
# together with the top registers that they face. SRAMs and latches are left
# out. A group that is empty or has no arrival fails the check.
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} continue
        dict set pins [get_full_name $pin] $pin
    }
    return $pins
}
set clk_registers [register_pins clk]
set aclk_registers [register_pins aclk]
proc inside {name} {
    global partitions
    foreach partition $partitions {
        if {[string match [get_full_name $partition]/* $name]} {
            return [get_full_name $partition]
        }
    }
    return ""
}
proc clock_pin {pin} {
    return [get_full_name [get_cells -of_objects $pin]]/CLK
}
proc skew {name pins} {
    global check mode corner
    set late {}
    set early {}
    foreach pin $pins {
        foreach side {max min} {
            set value [get_property $pin arrival_${side}_rise]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                lappend [expr {$side eq "max" ? "late" : "early"}] $value
            }
        }
    }
    if {[llength $late] == 0 || [llength $late] != [llength $pins] || [llength $early] != [llength $pins]} {
        puts "$check FAIL $mode $corner: skew $name has [llength $pins] registers, [llength $late] with an arrival"
        exit 1
    }
    set late [lsort -real $late]
    set early [lsort -real $early]
    puts [format "$check SKEW %s %s %s late %.3f/%.3f/%.3f early %.3f/%.3f/%.3f ns, %d registers" \
        $mode $corner $name [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
        [lindex $early 0] [lindex $early end] [expr {[lindex $early end] - [lindex $early 0]}] [llength $pins]]
}

set top {}
dict for {name pin} $clk_registers {
    if {[inside $name] eq ""} {
        dict set top $name $pin
    }
}
skew top_clk [dict values $top]

set exchange {}
dict for {name pin} $aclk_registers {
    set cell [get_cells -of_objects $pin]
    set partners {}
    foreach end [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        lappend partners [clock_pin $end]
    }
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
        lappend partners [get_full_name $start]
    }
    foreach partner $partners {
        if {[dict exists $clk_registers $partner]} {
            dict set exchange $name $pin
            dict set exchange $partner [dict get $clk_registers $partner]
        }
    }
}
skew aclk_clk [dict values $exchange]

# A partition pin is hierarchical, so its cones are traced from the leaf
# pins on its net, inside and outside the partition.
foreach partition $partitions {
    set prefix [get_full_name $partition]
    set facing {}
    foreach pin [get_pins $prefix/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set inner {}
        set outer {}
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {![$other is_leaf]} continue
            if {[inside [get_full_name $other]] eq $prefix} {
                lappend inner $other
            } else {
                lappend outer $other
            }
        }
        $iterator finish
        if {![llength $inner] || ![llength $outer]} continue
        if {$direction eq "input"} {
            set starts [get_fanin -to $outer -startpoints_only -flat]
            set ends [get_fanout -from $inner -endpoints_only -flat]
        } else {
            set starts [get_fanin -to $inner -startpoints_only -flat]
            set ends [get_fanout -from $outer -endpoints_only -flat]
        }
        set near {}
        set far {}
        foreach start $starts {
            set name [get_full_name $start]
            if {[dict exists $clk_registers $name]} {
                lappend [expr {[inside $name] eq $prefix ? "near" : "far"}] $name
            }
        }
        foreach end $ends {
            set name [clock_pin $end]
            if {[dict exists $clk_registers $name]} {
                lappend [expr {[inside $name] eq $prefix ? "near" : "far"}] $name
            }
        }
        set tops {}
        foreach name $far {
            if {[dict exists $top $name]} {
                lappend tops $name
            }
        }
        if {[llength $near] && [llength $tops]} {
            foreach name [concat $near $tops] {
                dict set facing $name [dict get $clk_registers $name]
            }
        }
    }
    skew $prefix [dict values $facing]
}

# SLACK
# Any negative slack fails.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
puts [format "FLAT %s %s setup %.3f ns (TNS %.3f) hold %.3f ns (TNS %.3f), %s unannotated drivers" \
    $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL $mode $corner"
    exit 1
}
puts "FLAT PASS $mode $corner"
