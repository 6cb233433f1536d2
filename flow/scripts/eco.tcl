source flow/scripts/corners.tcl
source flow/scripts/reroute.tcl
# A second round (eco_round.tcl) starts from the first one's extracted
# result.
if {![info exists eco_source]} {
    set eco_source repaired
    set eco_stage eco
}
load_stage $eco_source
set block [ord::get_db_block]
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]

set clock_nets [clock_net_set $block]
set_dont_touch [lmap name [dict keys $clock_nets] {get_nets $name}]

# EXTRACTED WIRES
# Nets that the ECO changes are estimated from placement. The estimate must
# be made before the extracted values are read, or the changed nets fall
# back to wire load models (EST-0027) and new buffers look unloaded. The
# wires are extracted in a session of their own, and the fill goes first:
# after extract_parasitics, or remove_fillers, in the same session the
# repair stopped (EST-0104).
remove_fillers
estimate_parasitics -placement
read_corner_parasitics $eco_source

utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_report [utl::teeStringEnd]
puts "RESULT $level $eco_stage electrical_violations [regexp -all {\(VIOLATED\)} $electrical_report]"
report_corner_slacks extracted

# SLEW AND CAPACITANCE ECO
# Placement estimates read wires about a third lighter than extraction
# (u_check/net6853 in signoff-2: 0.22 against 0.34 pF), so the repairs
# before routing and in the repair round leave slew misses on long nets.
# The ECO repairs on the extracted wires with only new and resized cells
# free to move, and routes the changed nets again.
set eco_slew_margin 20   ;# percent, for the changed nets' light estimates
take_snapshot $block
lock_cells $block
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal4-Metal5
global_route -start_incremental

# CLOCK SLEW ECO
# The repairs before routing hold clock nets to 0.30 ns on estimates, and
# extraction can still read a net close to the SDC's 0.4 ns (signoff-13:
# 0.397 ns on the root net of a gated subtree of the routed partition). A
# clock net over eco_clock_slew_target at slow, other than a trunk net, gets
# a sg13g2_buf_16 beside a smaller driver, or else a sg13g2_buf_16 halfway to
# each load beyond clock_reach, and is routed again with the rest. A smaller
# driver is not resized here: after replace_cell on the extracted wires,
# repair_design stopped the top's ECO with EST-0104.
set eco_clock_slew_target 0.36   ;# ns
set clock_fixes 0
foreach {net slew} [clock_slew_misses $eco_clock_slew_target] {
    if {[$net getNonDefaultRule] ne "NULL"} continue
    unset_dont_touch [get_nets [$net getName]]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} continue
    if {[regexp {^sg13g2_buf_(1|2|4|8)$} [[[$driver getInst] getMaster] getName]]} {
        lassign [[$driver getInst] getLocation] x y
        insert_clock_buffer $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] $x $y
        incr clock_fixes
    } else {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu $clock_reach]} continue
            insert_clock_buffer $net [list $iterm] [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
            incr clock_fixes
        }
    }
    puts [format "RESULT %s %s clock_slew %s %.3f ns" $level $eco_stage [$net getName] $slew]
}
puts "RESULT $level $eco_stage clock_slew_fixes $clock_fixes"

repair_design_all_modes -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# HOLD
# The repair round's second slew pass follows its hold repair, and its
# buffers speed up paths that hold repair had just padded (ntg_top in run
# signoff-4: -0.059 ns at fast into the statistics SRAM's data and address
# pins). The second round repairs hold again.
if {[info exists eco_hold_margin]} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0.25
}

# SRAM OUTPUTS
# Each round reroutes the nets beside an SRAM's read data, so a read-data
# net that a round leaves just under the pin's limit can end over it (run
# signoff-10: A_DOUT[19] of the stream table at 64.09 fF against 64 fF after
# the second round). Every read-data net above 85% of the limit gets a
# buffer just below its pin, outside the keepout. The macros are placed R0,
# with their pins on the bottom edge.
set sram_cap_limit 64e-15   ;# F, on every output of the SRAM views
set sram_cap_share 0.85
set scene [sta::find_scene slow]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set net [get_nets -of_objects $pin]
        set cap [$net capacitance $scene max]
        if {$cap < $sram_cap_share * $sram_cap_limit} continue
        set box [$iterm getBBox]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] \
            -load_pins [get_pins -of_objects $net -filter "direction == input"] \
            -location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMin]] - $keepout - 4.0}]] \
            -buffer_name ${eco_stage}_sram_out_buffer -net_name ${eco_stage}_sram_out
        puts [format "RESULT %s %s sram_output_buffer on %s %.1f fF" $level $eco_stage [get_full_name $pin] [expr {$cap * 1e15}]]
        incr sram_buffers
    }
}
puts "RESULT $level $eco_stage sram_output_buffers $sram_buffers"

# DETOURED AND LONG NETS
# repair_design buffers a net along its Steiner tree, so a net whose route
# detours far from that tree keeps its miss: in run trial-12 u_rules/_4595_
# joined two pins 92 um apart with about 560 um of wire round a crowded
# column (0.10 pF, 1.46 ns at slow). Nor does it judge the slew at an output
# port, where a port buffer placed by its flop drives the wire across the
# partition (trial-13: cpl_out_data[36], 1.9 mm, 0.876 ns in sign-off). Each
# net still over its limit on the corner parasitics gets a buffer, halfway to
# its load when it has one, else beside its driver. Both places are taken
# from the pins, since a partition's pin can lie hundreds of microns from its
# centre.
set detour_buffer sg13g2_buf_4
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set left_report [utl::teeStringEnd]
set detoured [dict create]
foreach line [split $left_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    } elseif {[set bterm [$block findBTerm $pin_name]] ne "NULL"} {
        set net [$bterm getNet]
    } else {
        continue
    }
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set detoured [$net getName] $iterm
        }
    }
}

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set detour_count 0
dict for {net_name driver} $detoured {
    set net [$block findNet $net_name]
    lassign [box_center [$driver getBBox]] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getBBox]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [$bterm getBBox]
    }
    if {[llength $loads] == 1} {
        lassign [box_center [lindex $loads 0]] load_x load_y
        set x [expr {($x + $load_x) / 2}]
        set y [expr {($y + $load_y) / 2}]
    }
    insert_buffer -buffer_cell $detour_buffer -net $net_name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${eco_stage}_detour_$detour_count
    puts "RESULT $level $eco_stage detour_buffer ${eco_stage}_detour_$detour_count on $net_name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    incr detour_count
}
puts "RESULT $level $eco_stage detoured_nets $detour_count"
legalize_changed_cells $block
set touched [touched_nets $block]
puts "RESULT $level $eco_stage rerouted_nets [dict size $touched]"
reroute_nets $block [dict values $touched] $build/$level/${eco_stage}_drc.rpt

puts "RESULT $level $eco_stage drc_violations [router_violations $build/$level/${eco_stage}_drc.rpt]"
save_stage $eco_stage
