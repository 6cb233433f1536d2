set build $::env(BUILD)
set handoff $build/handoff
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set failures 0

proc check {verdict text} {
    puts "HANDOFF READ BACK [expr {$verdict ? "PASS" : "FAIL"}] $text"
    if {!$verdict} {
        incr ::failures
    }
}

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach level {port_engine ntg_top} {
    read_lef $handoff/$level/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        check 0 "$level.lef: no macro $level"
        continue
    }
    set pins {}
    set signals 0
    set gates 0
    foreach mterm [$master getMTerms] {
        lappend pins [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        incr signals
        incr gates [$mterm hasDefaultAntennaModel]
    }
    set pins [lsort $pins]
    check [expr {$signals > 0}] [format "%s.lef: %s, %.2f x %.2f um, %d signal pins, %d with a gate area" \
        $level $level [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $signals $gates]

    foreach corner $corners {
        set file $handoff/$level/${level}_$corner.lib
        read_liberty $file
        set library [sta::find_liberty ${level}_$corner]
        set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
        if {$cell eq "NULL"} {
            check 0 "[file tail $file]: no cell $level in library ${level}_$corner"
            continue
        }
        set ports {}
        set iterator [$cell liberty_port_iterator]
        while {[$iterator has_next]} {
            set port [$iterator next]
            if {![$port is_bus]} {
                lappend ports [get_name $port]
                continue
            }
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend ports [get_name [$members next]]
            }
            $members finish
        }
        $iterator finish
        set ports [lsort $ports]
        check [expr {$ports eq $pins}] "[file tail $file]: cell $level with [llength $ports] pins, supplies included, [expr {$ports eq $pins ? "the same as" : "not the same as"}] the abstract's"
    }
}

if {$failures} {
    puts "HANDOFF READ BACK: $failures failed"
    exit 1
}
puts "HANDOFF READ BACK: every view loaded"
