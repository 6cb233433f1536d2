# UPPER LAYERS
# The top keeps less in reserve on Metal4, Metal5 and TopMetal1 than the
# partition, for the same reason as on Metal2 and Metal3 in its settings.
foreach layer {Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer 0.05
}

# BUS ESTIMATES
# The strip's buses run long on Metal4 and Metal5, where the platform's
# values read a bus wire light. Fitted to the extracted wires of the
# partition's nets over 200 um (run signoff-12, slow corner), both layers
# take 0.20 fF/um, against the platform's 0.186 on Metal4 and 0.096 on
# Metal5 at that corner. The values are given here at nominal, since the
# stage then applies each corner's factor.
foreach layer {Metal4 Metal5} {
    set_layer_rc -layer $layer -capacitance [expr {2.00e-4 / [dict get $corner_cap_factor slow]}] \
        -resistance [expr {[est::layer_resistance [[ord::get_db_tech] findLayer $layer] [sta::find_scene slow]] * 1e-9}]
}

# PARTITION PIN DIODES
# The partition's abstract carries no antenna figures, so a net across its
# edge can break the rule in the GDS while check_antennas passes. A diode is
# placed beside each partition input and beside each gate that a partition
# output drives, and legalized with the rest. The clock pins are left alone.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set targets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "port_engine"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] eq "clk"} continue
        if {[$iterm isInputSignal]} {
            lappend targets $net [$iterm getBBox]
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getName] ne "port_engine"} {
                    lappend targets $net [$sink getBBox]
                }
            }
        }
    }
}
set count 0
foreach {net box} $targets {
    set cell [odb::dbInst_create $block $diode partition_diode_$count]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
}
puts "RESULT $level partition_diodes $count"

source flow/scripts/sram_diodes.tcl
global_connect
detailed_placement
check_placement
