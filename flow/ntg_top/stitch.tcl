# Top chain k runs from scan_in[k] through chain k of partitions 0 to 3 in
# port order, and then through the top's own segment to scan_out[k]. The RTL
# joins scan_in to partition 0, the partitions to each other, and partition 3
# to scan_out, so the segment goes in between partition 3 and scan_out here.
# The clk flops come first, and in chain 0 a lockup latch on clk hands over
# to the aclk flops at its end.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Top flops by clock, each group ordered west to east.
set groups [dict create aclk {} clk {}]
foreach cell [get_cells -filter "ref_name == sg13g2_sdfrbpq_1" *] {
    set clock [get_name [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] 0]]
    set inst [sta::sta_to_db_inst $cell]
    dict lappend groups $clock [list [lindex [$inst getLocation] 0] $inst]
}
set aclk_flops [lmap entry [lsort -integer -index 0 [dict get $groups aclk]] {lindex $entry 1}]

# The clk flops go branch by branch: those behind one clock gate stay
# together, and the branches follow each other west to east. A chain in
# plain west-to-east order hopped between gated branches at almost every
# flop, and each hop needed hold buffers once the tree was built.
set branches [dict create]
foreach entry [dict get $groups clk] {
    lassign $entry x inst
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $entry
}
set ordered {}
dict for {net entries} $branches {
    set xs [lmap entry $entries {lindex $entry 0}]
    lappend ordered [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [lsort -integer -index 0 $entries]]
}
set clk_flops {}
foreach branch [lsort -real -index 0 $ordered] {
    foreach entry [lindex $branch 1] {
        lappend clk_flops [lindex $entry 1]
    }
}

# Partition 3, by the ties on its port_id pins, ends the partitions' chains.
set last_partition ""
foreach inst [cells_of port_engine] {
    if {[port_number $inst] == 3} {
        set last_partition $inst
    }
}
if {$last_partition eq ""} {
    error "no partition has port number 3"
}

set total [expr {[llength $aclk_flops] + [llength $clk_flops]}]
set next_clk 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The buffer of port scan_out[k] is taken over. Its input leaves
    # partition 3 for the segment's last flop, and partition 3's net feeds
    # the segment instead.
    set port_driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$port_driver eq "NULL" || ![string match sg13g2_buf_* [[[$port_driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [[$port_driver getInst] findITerm A]
    set previous [$buffer_input getNet]
    set driver [$previous getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] ne $last_partition
        || [[$driver getMTerm] getName] ne "scan_out\[$chain\]"} {
        error "scan_out\[$chain\] is not driven by chain $chain of [$last_partition getName]"
    }
    $buffer_input disconnect

    # Chain 0 ends with a lockup latch and the aclk flops.
    set tail {}
    if {$chain == 0} {
        set tail $aclk_flops
    }
    set share [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
    set count [expr {max(0, $share - [llength $tail])}]
    set segment [lrange $clk_flops $next_clk [expr {$next_clk + $count - 1}]]
    incr next_clk $count
    if {[llength $tail]} {
        if {![llength $segment]} {
            error "chain $chain has no clk flop to clock its lockup latch"
        }
        lappend segment lockup {*}$tail
    }

    # A synchronizer's first stage must not end a chain, where the port
    # buffer would load it. It changes places with the flop before it.
    set last [lindex $segment end]
    if {[regexp {(^|\.)stage1\$} [$last getName]]} {
        set previous_flop [lindex $segment end-1]
        if {$previous_flop eq "lockup" || $previous_flop eq "" || [regexp {(^|\.)stage1\$} [$previous_flop getName]]} {
            error "chain $chain would end on the synchronizer stage [$last getName]"
        }
        set segment [lreplace $segment end-1 end $last $previous_flop]
    }

    set before ""
    foreach inst $segment {
        if {$inst eq "lockup"} {
            lassign [$before getLocation] x y
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] scan_lockup_$chain]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$chain]
            $latch setLocation $x $y
            $tie setLocation $x $y
            $latch setPlacementStatus PLACED
            $tie setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
            [$tie findITerm L_HI] connect [odb::dbNet_create $block scan_lockup_high_$chain]
            [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
            set inst $latch
        } else {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
        }
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain_${chain}_[$inst getName]]
        }
        set previous [$output getNet]
        set before $inst
    }

    $buffer_input connect $previous
}
puts "Stitched [llength $clk_flops] clk and [llength $aclk_flops] aclk flops into $scan_chains top segments after [$last_partition getName]"
