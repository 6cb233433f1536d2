read_db $::env(DATABASE)

# One top flop moved into the south band below partition 1.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "port_engine"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set box [[lindex $partitions 1] getBBox]
set core [$block getCoreArea]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst setLocation $x [$core yMin]
        break
    }
}
write_db $::env(OUTPUT)
