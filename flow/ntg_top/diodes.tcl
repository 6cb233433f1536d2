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

set touched [touched_nets $block]
puts "RESULT $level diodes rerouted_nets [dict size $touched]"
reroute_nets $block [dict values $touched] $build/$level/diodes_drc.rpt

puts "RESULT $level diodes drc_violations [router_violations $build/$level/diodes_drc.rpt]"
save_stage diodes
