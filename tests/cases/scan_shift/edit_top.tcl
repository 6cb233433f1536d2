set case $::env(CASE)
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Top flops of each chain in order, from the real top's chain map
set top_flops [dict create]
set file [open $::env(CHAINS)]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> index position name clock]} {
        error "unreadable line in $::env(CHAINS): $line"
    }
    if {![regexp {^u_port[0-3]/} $name]} {
        dict lappend top_flops $index $name
    }
}
close $file

set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ ""} [$inst getName]] $inst
}

switch $case {
    partition_order {
        # Partitions 1 and 2 change places in chain 2.
        set one [[$block findInst u_port1] findITerm "scan_in\[2\]"]
        set two [[$block findInst u_port2] findITerm "scan_in\[2\]"]
        set one_net [$one getNet]
        set two_net [$two getNet]
        $one disconnect
        $two disconnect
        $one connect $two_net
        $two connect $one_net
        puts "u_port1/scan_in\[2\] now on [$two_net getName], u_port2/scan_in\[2\] on [$one_net getName]"
    }
    top_loop {
        # The output of the tenth top flop of chain 3 moves onto the scan
        # input net of the third, which the second flop drives too.
        set target [dict get $insts [lindex [dict get $top_flops 3] 2]]
        set looped [dict get $insts [lindex [dict get $top_flops 3] 9]]
        set output [$looped findITerm Q]
        $output disconnect
        $output connect [[$target findITerm SCD] getNet]
        puts "Q of [$looped getName] now on the scan input of [$target getName]"
    }
    segment_left_out {
        # Chain 6 goes from partition 3 straight to its port buffer, and its
        # top flops are cut off.
        set first [dict get $insts [lindex [dict get $top_flops 6] 0]]
        [$first findITerm SCD] disconnect
        set port_buffer [[[$block findBTerm "scan_out\[6\]"] getNet] getFirstOutput]
        set input [[$port_buffer getInst] findITerm A]
        $input disconnect
        $input connect [[[$block findInst u_port3] findITerm "scan_out\[6\]"] getNet]
        puts "[[$port_buffer getInst] getName] now on u_port3/scan_out\[6\], [$first getName] has no scan input"
    }
    lockup_removed {
        # The loads of the lockup latch move to its D net.
        set latch [$block findInst scan_lockup_0]
        set input [[$latch findITerm D] getNet]
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[$iterm getInst] eq $latch} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $latch
        puts "scan_lockup_0 removed, its loads on [$input getName]"
    }
    default {
        error "unknown case $case"
    }
}

write_db $::env(OUTPUT)
