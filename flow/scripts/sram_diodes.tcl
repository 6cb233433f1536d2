# SRAM INPUT DIODES
# The SRAM's own wiring behind an input takes up to 41% of the antenna
# limit, which check_antennas does not see, so repair_antennas leaves
# misses that the GDS shows (signoff-12: 248.4 on Metal3 behind A_ADDR[7]
# of the expected-sequence SRAM). A diode is placed just below the keep-out
# under each input pin, straight below it, so that a short Metal2 drop joins
# it. Tied inputs are left alone, since each tie cell is a driver beside its
# pins.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set diode_y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$keepout + 3.78}]]}]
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
        if {$tied} continue
        set cell [odb::dbInst_create $block $diode sram_diode_$count]
        $cell setLocation [[$iterm getBBox] xMin] $diode_y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        incr count
    }
}
puts "RESULT $level sram_input_diodes $count"
