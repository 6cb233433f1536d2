set level $::env(LEVEL)
set out $::env(OUTPUT)
set chains 8
set flop sg13g2_sdfrbpq_1
read_db $::env(DATABASE)
set block [ord::get_db_block]

# NETLIST
# A net that has lost its port to a buffer or to the scan stitching can keep
# the port's name, and write_verilog would then join it to that port. Such
# nets are renamed in this session before the netlist is written.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        set new_name net_[regsub -all {[^A-Za-z0-9_]} $name _]
        if {[$block findNet $new_name] ne "NULL"} {
            error "cannot rename net $name, $new_name exists"
        }
        $net rename $new_name
        puts "RENAMED net $name to $new_name, because port $name is on net [[$bterm getNet] getName]"
    }
}
# A net may not share its name with an instance either.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new_name net_[regsub -all {[^A-Za-z0-9_]} $name _]
        if {[$block findNet $new_name] ne "NULL"} {
            error "cannot rename net $name, $new_name exists"
        }
        $net rename $new_name
        puts "RENAMED net $name to $new_name, because an instance has its name"
    }
}

write_verilog $out/$level.v

# Instance name as the netlist spells it, and as a Verilog reference
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc reference {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# CLOCKS
# A scan cell's clock is the input port that its clock pin leads back to,
# through buffers and clock gates. Any other cell on the way stops the check,
# because the clock would then be a guess.
proc clock_of {iterm} {
    set net [$iterm getNet]
    set nets {}
    while {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "cannot trace the clock of [plain_name [$iterm getInst]] past [plain_name $inst] ($master)"
        }
    }
    error "the [[$iterm getMTerm] getName] pin of [plain_name [$iterm getInst]] reaches no clock input"
}

# Driver of a scan input, looking back through buffers and lockup latches:
# the input port or the driving instance, and the lockup latch passed.
proc scan_source {iterm} {
    set latch ""
    set net [$iterm getNet]
    set nets {}
    while {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] "" $latch]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "sg13g2_dllrq_1"} {
            set latch $inst
            set net [[$inst findITerm D] getNet]
        } else {
            return [list "" $inst $latch]
        }
    }
    return [list "" "" $latch]
}

# NEIGHBOURS AND LOCKUP LATCHES
# Each cell of a chain must take its scan input from the cell before it, the
# first one from scan_in. Where two neighbours are on different clocks, a
# lockup latch on the earlier one's clock must lie between them. A cell is
# given as its instance, scan input pin, and clocks at its scan input and
# scan output.
proc check_neighbours {label index cells} {
    set previous ""
    set previous_clock ""
    foreach cell $cells {
        lassign $cell inst pin entry_clock exit_clock
        lassign [scan_source [$inst findITerm $pin]] port source latch
        set name [plain_name $inst]
        if {$previous eq ""} {
            if {$port ne "scan_in\[$index\]"} {
                error "$label begins at $name, whose $pin does not come from scan_in\[$index\]"
            }
        } elseif {$source ne $previous} {
            set found [expr {$source ne "" ? [plain_name $source] : $port ne "" ? "port $port" : "no driver"}]
            error "$label has $name after [plain_name $previous], but its $pin comes from $found"
        } elseif {$entry_clock ne $previous_clock} {
            if {$latch eq ""} {
                error "$label changes from $previous_clock to $entry_clock between [plain_name $previous] and $name without a lockup latch"
            }
            set latch_clock [clock_of [$latch findITerm GATE_N]]
            if {$latch_clock ne $previous_clock} {
                error "$label has lockup latch [plain_name $latch] on $latch_clock between [plain_name $previous] on $previous_clock and $name"
            }
        }
        set previous $inst
        set previous_clock $exit_clock
    }
}

# CHAIN ORDER
# The partition's order is the one that execute_dft_plan recorded in the
# database, which lists each chain from its scan output back. The top's
# stitching records no chain, so each top chain is traced from its scan
# input through the partitions, which must come in port order, and then
# through the top's own segment to its scan output. Each entry is the
# hierarchical scope, the flop's name and its clock.
array set order {}
array set cells {}
if {$level eq "port_engine"} {
    set recorded [[$block getDft] getScanChains]
    if {[llength $recorded] != $chains} {
        error "the database records [llength $recorded] scan chains, not $chains"
    }
    foreach chain $recorded {
        if {![regexp {^chain_([0-9]+)$} [$chain getName] -> index]} {
            error "unexpected chain name [$chain getName]"
        }
        set order($index) {}
        set cells($index) {}
        foreach partition [$chain getScanPartitions] {
            foreach list [$partition getScanLists] {
                foreach scan_inst [$list getScanInsts] {
                    set inst [$scan_inst getInst]
                    set clock [clock_of [$inst findITerm CLK]]
                    lappend order($index) [list "" [plain_name $inst] $clock]
                    lappend cells($index) [list $inst SCD $clock $clock]
                }
            }
        }
        set order($index) [lreverse $order($index)]
        set cells($index) [lreverse $cells($index)]
        check_neighbours "chain $index" $index $cells($index)
    }
} else {
    set partition_chains {}
    set file [open $::env(PARTITION_CHAINS)]
    while {[gets $file line] >= 0} {
        if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> index position name clock]} {
            error "unreadable line in $::env(PARTITION_CHAINS): $line"
        }
        dict lappend partition_chains $index [list $name $clock]
    }
    close $file

    # Scan loads of a net, looking through buffers and the lockup latch: flop
    # SCD pins and partition scan_in pins of the chain, and its scan_out port.
    proc scan_loads {net index} {
        global flop
        set loads {}
        set ports {}
        set pending [list $net]
        set nets {}
        while {[llength $pending]} {
            set pending [lassign $pending current]
            if {$current eq "NULL" || $current in $nets} continue
            lappend nets $current
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    lappend ports $bterm
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([string match sg13g2_buf_* $master] && $pin eq "A") || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
                    lappend pending [[$inst findITerm [expr {$master eq "sg13g2_dllrq_1" ? "Q" : "X"}]] getNet]
                } elseif {($master eq $flop && $pin eq "SCD") || ($master eq "port_engine" && $pin eq "scan_in\[$index\]")} {
                    lappend loads $iterm
                }
            }
        }
        return [list $loads $ports]
    }

    # Clock at the top of a partition pin
    proc partition_clock {inst pin} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] has no pin $pin"
        }
        return [clock_of $iterm]
    }

    array set chain_of {}
    for {set index 0} {$index < $chains} {incr index} {
        set order($index) {}
        set cells($index) {}
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach port {u_port0 u_port1 u_port2 u_port3} {
            lassign [scan_loads $net $index] loads ports
            if {[llength $loads] != 1 || [llength $ports]} {
                error "top chain $index has [llength $loads] scan loads and [llength $ports] scan outputs ahead of $port"
            }
            set inst [$loads getInst]
            if {[$inst getName] ne $port} {
                error "top chain $index reaches [$inst getName] where $port should come"
            }
            set entries [dict get $partition_chains $index]
            foreach entry $entries {
                lassign $entry name clock
                lappend order($index) [list $port $name [partition_clock $inst $clock]]
            }
            lappend cells($index) [list $inst "scan_in\[$index\]" [partition_clock $inst [lindex $entries 0 1]] \
                [partition_clock $inst [lindex $entries end 1]]]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        }

        # Every top flop is met once. A flop met again would send the trace
        # round the loop for ever.
        set top_flops 0
        while {1} {
            lassign [scan_loads $net $index] loads ports
            if {[llength $ports]} {
                if {[llength $loads]} {
                    error "top chain $index reaches scan_out\[$index\] and [llength $loads] scan loads at once"
                }
                break
            }
            if {[llength $loads] != 1} {
                error "top chain $index has [llength $loads] next scan loads after [llength $order($index)] flops"
            }
            set inst [$loads getInst]
            if {[[$inst getMaster] getName] ne $flop} {
                error "top chain $index enters [$inst getName] again after u_port3"
            }
            if {[info exists chain_of($inst)]} {
                if {$chain_of($inst) == $index} {
                    error "top chain $index loops back to [plain_name $inst] after $top_flops top flops"
                }
                error "top chains $chain_of($inst) and $index both pass [plain_name $inst]"
            }
            set chain_of($inst) $index
            incr top_flops
            set clock [clock_of [$inst findITerm CLK]]
            lappend order($index) [list "" [plain_name $inst] $clock]
            lappend cells($index) [list $inst SCD $clock $clock]
            set net [[$inst findITerm Q] getNet]
        }
        if {!$top_flops} {
            error "top chain $index has no top flop between u_port3 and scan_out\[$index\]"
        }
    }

    # Top flops on no chain
    set missing {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $flop && ![info exists chain_of($inst)]} {
            lappend missing [plain_name $inst]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] top flops are on no chain, among them [lindex $missing 0]"
    }

    # Clocks along each top chain
    for {set index 0} {$index < $chains} {incr index} {
        check_neighbours "top chain $index" $index $cells($index)
    }
}

# CHAIN MAP AND BENCH INCLUDE
# Position 0 is the flop next to scan_in.
set longest 0
set file [open $out/chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
    set position 0
    foreach entry $order($index) {
        lassign $entry scope name clock
        puts $file "$index $position [expr {$scope eq "" ? $name : "$scope/$name"}] $clock"
        incr position
    }
    set longest [expr {max($longest, $position)}]
}
close $file

set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name in {clk axi_aclk}} {
        lappend ports ".$name (clk)"
    } elseif {$name in {rst_n axi_aresetn scan_en test_mode}} {
        lappend ports ".$name ($name)"
    } elseif {[regexp {^scan_(in|out)\[} $name]} {
        continue
    } elseif {[$bterm getIoType] eq "INPUT"} {
        lappend ports ".[regsub {\[.*} $name {}] ('0)"
    } else {
        lappend ports ".[regsub {\[.*} $name {}] ()"
    }
}
lappend ports ".scan_in (scan_in)" ".scan_out (scan_out)"

set file [open $out/chains.svh w]
puts $file "localparam int Chains = $chains;"
puts $file "localparam int Longest = $longest;"
puts $file "function automatic int length_of(input int chain);"
puts $file "  case (chain)"
for {set index 0} {$index < $chains} {incr index} {
    puts $file "    $index: return [llength $order($index)];"
}
puts $file "    default: return 0;"
puts $file "  endcase"
puts $file "endfunction"
# Flop contents, read once after the last shift
puts $file "logic \[Longest-1:0\] chain_state \[Chains\];"
puts $file "task automatic sample_chains;"
for {set index 0} {$index < $chains} {incr index} {
    puts $file "  chain_state\[$index\] = '0;"
    set position 0
    foreach entry $order($index) {
        lassign $entry scope name
        puts $file "  chain_state\[$index\]\[$position\] = dut.[expr {$scope eq "" ? "" : "$scope."}][reference $name].Q;"
        incr position
    }
}
puts $file "endtask"
puts $file "$level dut ([join [lsort -unique $ports] {, }]);"
close $file
puts "chains of $level: [lmap index [lsort -integer [array names order]] {llength $order($index)}]"
