# INPUT PIN DIODES
# The top routes to the partition's pins on Metal4 and Metal5, and the gate
# behind a pin then collects the top's metal as well as the partition's.
# Neither the partition's antenna repair nor the top's can count both, and
# a diode that the top places beside the pin may be joined only from a
# higher layer (release-1.0: 366.9 behind cfg_wdata[4] in the stricter
# reading). A diode is therefore placed inside the partition beside each
# input pin, joined by the partition's own wires below the pin's layer.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] eq "clk"} continue
    set box [$bterm getBBox]
    set cell [odb::dbInst_create $block $diode input_diode_$count]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    incr count
}
puts "RESULT $level input_diodes $count"

source flow/scripts/sram_diodes.tcl
global_connect
detailed_placement
check_placement
