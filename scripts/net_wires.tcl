source flow/scripts/corners.tcl
load_stage $::env(STAGE)
read_stage_constraints
read_corner_parasitics $::env(STAGE)
set scene [sta::find_scene slow]

# WIRE CAPACITANCE AND LENGTH BY LAYER
# One line per routed signal net: name, extracted wire capacitance at slow
# in fF, and the drawn length on each layer in um. Vias are left out.
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set lengths [dict create]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            dict incr lengths [[$box getTechLayer] getName] [expr {max([$box getDX], [$box getDY])}]
        }
    }
    set cap [[sta::find_net [$net getName]] wire_capacitance $scene max]
    puts $out [join [list [$net getName] [format %.3f [expr {$cap * 1e15}]] \
        {*}[lmap {layer length} $lengths {string cat $layer = [ord::dbu_to_microns $length]}]] ,]
}
close $out
