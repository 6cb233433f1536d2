# PARTITION AND CLOCK BALANCE
# Each partition's clk pin is driven ahead of the top's clk registers by
# the insertion delay of the partition's registers that face the top, from
# a branch of its own. The top's own branches are first padded to its skew
# target. The earlier side is then padded with sg13g2_buf_16 stages near its
# root, about 0.11 ns a stage at the slow corner: the tree with its SRAM
# branch as a whole, and each partition on its own. The aclk tree is then
# padded to the clk registers.
proc mean_clock_latency {clock} {
    set values {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [get_property $cell ref_name] eq "port_engine"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "INF" && $arrival ne "-INF"} {
            lappend values $arrival
        }
    }
    return [mean $values]
}

# Input pin of the buffer that drives a pin's net. insert_buffer adds a
# number to the name that it is given when the buffer has one load.
proc driver_input {pin} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    get_pins [get_full_name [get_cells -of_objects $driver]]/A
}

proc pin_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

# A chain of buffers in front of the given loads, placed at one location.
proc pad_loads {loads stages location prefix} {
    for {set stage 0} {$stage < $stages} {incr stage} {
        set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location $location \
            -buffer_name ${prefix}_$stage -net_name ${prefix}_net
    }
}

# The partition's final stage gives the mean clock arrival of its registers
# that face the top, from its clk pin at the slow corner. The view's largest
# insertion (1.67 ns in run signoff-6) clocked those registers about 0.16 ns
# ahead of the top's.
set boundary_file $build/port_engine/port_engine_clock.txt
if {![file exists $boundary_file]} {
    error "no boundary insertion from the partition: $boundary_file"
}
set channel [open $boundary_file]
set boundary_text [read $channel]
close $channel
if {![regexp {boundary_insertion_slow_ns ([0-9.]+)} $boundary_text -> partition_insertion]} {
    error "no boundary_insertion_slow_ns in $boundary_file"
}
puts "RESULT $level partition_boundary_insertion $partition_insertion ns"

set clock_port [[$block findBTerm clk] getBBox]
set root_location [list [ord::dbu_to_microns [expr {([$clock_port xMin] + [$clock_port xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$clock_port yMin]] - 12.0}]]

# PARTITION BRANCH
# The loads already on the root net (the tree's root buffers and the SRAM
# branch) are taken first, since they are padded together later. The
# branch is a small H: a buffer at the root, one between each pair of
# partitions, and one above each partition's clk pin.
set root_net [$block findNet clk]
set tree_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
foreach iterm $partition_clock_pins {
    $iterm connect $root_net
}
# The tree's first clock slew pass has estimated the wires, and a buffer
# inserted on the root net before they are estimated again stops the
# estimator (EST-0104).
estimate_parasitics -placement
set pin_y 0.0
set partition_buffers {}
foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set partition_x($name) [ord::dbu_to_microns [$box xMin]]
    set pin_y [ord::dbu_to_microns [$box yMax]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net clk -load_pins [get_pins $name/clk] \
        -location [list $partition_x($name) [expr {$pin_y + 8.0}]] \
        -buffer_name clkbuf_partition_$name -net_name clk_partition_$name
    lappend partition_buffers [list $partition_x($name) [driver_input $name/clk]]
}
set partition_buffers [lsort -real -index 0 $partition_buffers]
foreach {west east} $partition_buffers side {west east} {
    set middle [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net clk -load_pins [list [lindex $west 1] [lindex $east 1]] \
        -location [list $middle [expr {$pin_y + 16.0}]] -buffer_name clkbuf_partitions_$side -net_name clk_partitions_$side
}
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -load_pins [concat [driver_input [lindex $partition_buffers 0 1]] [driver_input [lindex $partition_buffers end 1]]] \
    -location $root_location -buffer_name clkbuf_partitions -net_name clk_partitions
set partition_root [get_full_name [driver_input [get_full_name [driver_input [get_full_name [lindex $partition_buffers 0 1]]]]]]
estimate_parasitics -placement

# LONG LEAF NETS
# The tree builder can leave a leaf net spread along the strip. Partitions
# and SRAMs, whose branches are built above, do not count. Run signoff-2 had
# a sg13g2_buf_16 driving seven aclk registers 1,055 um away, whose clock
# edge was 190 ps at the typical corner against a limit of 150 ps. In run
# signoff-5 two leaves each drove two groups of registers 730 and 840 um
# apart from a buffer between them (176 ps), which their mean place did not
# show. The registers of a leaf are grouped along the strip, and a group
# with a register beyond leaf_reach moves to the nearest leaf of the same
# tree with room for it. Where there is none, it gets a buffer of its own
# beside the leaf buffer, on the same input net. A buffer behind the leaf
# instead clocked those registers up to 0.66 ns after the top's earliest
# (run signoff-6). The tree builder's balancing loads (clkload*) stay on the
# leaf.
set leaf_reach 300.0   ;# um
set group_gap 100.0    ;# um, the tree builder's cluster diameter
set clock_fanout 8

proc get_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock net [$net getName] has no driver"
}

# Root of a clock buffer's tree: the clock gate or port above it
proc tree_root {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [[$inst findITerm A] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return port:[$net getName]
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set inst $driver
    }
    error "clock tree above [$inst getName] deeper than 40 buffers"
}

# Leaf buffers: those that drive registers only
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match clkload* [$load getName]]} continue
        if {![$master isSequential] || [$master isBlock]} {
            set loads {}
            break
        }
        lassign [$load getLocation] load_x load_y
        lappend loads [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y] $iterm \
            [$load getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $loads]} continue
    lassign [$inst getLocation] x y
    dict set leaves [$inst getName] [dict create x [ord::dbu_to_microns $x] y [ord::dbu_to_microns $y] \
        loads $loads count [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] \
        root [tree_root $inst] net $net]
}

set moved_groups 0
set sibling_groups 0
foreach name [dict keys $leaves] {
    set leaf [dict get $leaves $name]
    set driver_x [dict get $leaf x]
    set driver_y [dict get $leaf y]

    # Groups along the strip
    set groups {}
    set group {}
    foreach load [lsort -real -index 0 [dict get $leaf loads]] {
        if {[llength $group] && [lindex $load 0] - [lindex $group end 0] > $group_gap} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    lappend groups $group

    foreach group $groups {
        set reach 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load load_x load_y
            set reach [expr {max($reach, abs($load_x - $driver_x) + abs($load_y - $driver_y))}]
            set sum_x [expr {$sum_x + $load_x}]
            set sum_y [expr {$sum_y + $load_y}]
        }
        if {$reach <= $leaf_reach} continue
        set middle_x [expr {$sum_x / [llength $group]}]
        set middle_y [expr {$sum_y / [llength $group]}]

        # Nearest leaf of the same tree with room
        set best ""
        set best_distance [expr {$leaf_reach / 2.0}]
        dict for {other entry} $leaves {
            if {$other eq $name || [dict get $entry root] ne [dict get $leaf root]} continue
            if {[dict get $entry count] + [llength $group] > $clock_fanout} continue
            set distance [expr {abs([dict get $entry x] - $middle_x) + abs([dict get $entry y] - $middle_y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            set target_net [dict get $leaves $best net]
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $target_net
            }
            dict set leaves $best count [expr {[dict get $leaves $best count] + [llength $group]}]
            dict set leaves $name count [expr {[dict get $leaves $name count] - [llength $group]}]
            puts [format "RESULT %s leaf %s: %d registers up to %.0f um away move to %s, %.0f um from them" \
                $level $name [llength $group] $reach $best $best_distance]
            incr moved_groups
            continue
        }

        # A buffer beside the leaf buffer
        set pins [lmap load $group {get_pins [lindex $load 3]}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[dict get $leaf net] getName] -load_pins $pins \
            -location [list $middle_x $middle_y] -buffer_name clkbuf_near -net_name clknet_near
        set buffer [[get_net_driver [[lindex $group 0 2] getNet]] getInst]
        if {[$buffer getName] eq $name} {
            error "no buffer was inserted for the far registers of $name"
        }
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[[$block findInst $name] findITerm A] getNet]
        dict set leaves $name count [expr {[dict get $leaves $name count] - [llength $group] + 1}]
        puts [format "RESULT %s leaf %s: %d registers up to %.0f um away get a buffer of their own" \
            $level $name [llength $group] $reach]
        incr sibling_groups
    }
}
puts "RESULT $level far_leaf_groups $moved_groups moved, $sibling_groups buffered"
estimate_parasitics -placement

# WIDE CLOCK NETS
# The kit's fanout limit of 8 binds clock nets too, and the tree builder
# gave the aclk root 16 branch buffers (run signoff-3). The loads of a
# wider clock buffer are split by place into groups of 8 at most, each
# behind a sg13g2_buf_16 of its own, so that every branch gains the same
# stage.
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] load_x load_y
            lappend loads [list $load_x $load_y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $loads] <= $clock_fanout} continue
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set middle_x [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]]
        set middle_y [ord::dbu_to_microns [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [lmap load $group {get_pins [lindex $load 2]}] \
            -location [list $middle_x $middle_y] -buffer_name clkbuf_split -net_name clknet_split
    }
    puts "RESULT $level clock net [$net getName] of [llength $loads] loads split in $groups"
}

# BRANCH BALANCE
# The tree builder balanced gated against free branches within 0.68 ns and
# the far-leaf buffers added up to 0.22 ns (run signoff-6, extracted). Each
# clock's early branches are now padded to within the skew target of its
# latest register, ahead of the balance of the root below.
set top_clock_skew 0.25   ;# ns, estimated at placement
set pad_delay 0.14        ;# ns, sg13g2_buf_8 or sg13g2_buf_2 into one load at the slow corner
pad_branches clk $top_clock_skew $pad_delay
pad_branches axi_aclk $top_clock_skew $pad_delay
set tree_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set tree_loads [lmap pin $tree_loads {expr {[get_full_name $pin] eq $partition_root ? [continue] : $pin}}]

# BALANCE
# The target is the later of the clk registers and the latest partition.
set stage_delay 0.11   ;# ns, one sg13g2_buf_16 stage at the slow corner
set top_latency [mean_clock_latency clk]
set target $top_latency
foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    set target [expr {max($target, [pin_arrival $name/clk] + $partition_insertion)}]
}
puts [format "RESULT %s balance before: clk registers %.3f ns, target %.3f ns" $level $top_latency $target]
# The stage delay is an estimate, so the tree is padded in up to three
# rounds until it is within half a stage of the target.
for {set round 0} {$round < 3} {incr round} {
    set stages [expr {int(round(($target - $top_latency) / $stage_delay))}]
    if {$stages <= 0} break
    pad_loads $tree_loads $stages $root_location clkpad_tree_$round
    estimate_parasitics -placement
    set top_latency [mean_clock_latency clk]
}
foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    set stages [expr {int(round(($target - [pin_arrival $name/clk] - $partition_insertion) / $stage_delay))}]
    if {$stages > 0} {
        pad_loads [driver_input $name/clk] $stages [list $partition_x($name) [expr {$pin_y + 24.0}]] clkpad_$name
    }
}
estimate_parasitics -placement
set top_latency [mean_clock_latency clk]
foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    puts [format "RESULT %s partition %s clk pin %.3f ns, facing registers %.3f ns" $level $name \
        [pin_arrival $name/clk] [expr {[pin_arrival $name/clk] + $partition_insertion}]]
}
puts [format "RESULT %s balance after: clk registers %.3f ns" $level $top_latency]

# AXI CLOCK
# aclk is related to clk, and its registers face the clk registers of the
# register block, so its tree is padded to the clk registers' latency.
set aclk_port [[$block findBTerm axi_aclk] getBBox]
set aclk_location [list [ord::dbu_to_microns [$aclk_port xMin]] [expr {[ord::dbu_to_microns [$aclk_port yMin]] - 12.0}]]
set aclk_loads [get_pins -of_objects [get_nets axi_aclk] -filter "direction == input"]
set aclk_latency [mean_clock_latency aclk]
for {set round 0} {$round < 3} {incr round} {
    set stages [expr {int(round(($top_latency - $aclk_latency) / $stage_delay))}]
    if {$stages <= 0} break
    pad_loads $aclk_loads $stages $aclk_location aclkpad_$round
    estimate_parasitics -placement
    set aclk_latency [mean_clock_latency aclk]
}
puts [format "RESULT %s aclk registers %.3f ns (clk registers %.3f ns)" $level $aclk_latency $top_latency]

# SRAM BRANCH
# The SRAM branch was padded with the tree, which leaves the SRAMs too far
# ahead of their flops. It takes more stages until the SRAMs lead the clk
# registers by about 0.8 ns.
set sram_lead 0.8   ;# ns
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_pins [get_pins [$inst getName]/A_CLK]
    }
}
set sram_latency [mean [lmap pin $sram_pins {get_property $pin arrival_max_rise}]]
set stages [expr {int(round(($top_latency - $sram_lead - $sram_latency) / $stage_delay))}]
if {$stages > 0} {
    set branch_root [driver_input [get_full_name [driver_input [get_full_name [lindex $sram_pins 0]]]]]
    pad_loads $branch_root $stages $root_location clkpad_sram
}
estimate_parasitics -placement
puts [format "RESULT %s SRAM clocks %.3f ns after %d stages (clk registers %.3f ns)" $level \
    [mean [lmap pin $sram_pins {get_property $pin arrival_max_rise}]] [expr {max($stages, 0)}] $top_latency]
