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

# CHAIN ORDER
# The partition's order is the one that execute_dft_plan recorded in the
# database, which lists each chain from its scan output back. The top's
# stitching records no chain, so each top chain is traced from its scan
# input through the partitions, which must come in port order, and then
# through the top's own segment to its scan output. Each entry is the
# hierarchical scope and the flop's name.
array set order {}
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
        foreach partition [$chain getScanPartitions] {
            foreach list [$partition getScanLists] {
                foreach scan_inst [$list getScanInsts] {
                    lappend order($index) [list "" [plain_name [$scan_inst getInst]]]
                }
            }
        }
        set order($index) [lreverse $order($index)]
    }
} else {
    set partition_chains {}
    set file [open $::env(PARTITION_CHAINS)]
    while {[gets $file line] >= 0} {
        regexp {^(\d+) (\d+) (\S+)$} $line -> index position name
        dict lappend partition_chains $index $name
    }
    close $file

    # Scan loads of a net, looking through buffers and the lockup latch: flop
    # SCD pins and partition scan_in pins of the chain, and its scan_out port.
    proc scan_loads {net index} {
        global flop
        set loads {}
        set ports {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending current]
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

    for {set index 0} {$index < $chains} {incr index} {
        set order($index) {}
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
            foreach name [dict get $partition_chains $index] {
                lappend order($index) [list $port $name]
            }
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        }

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
            lappend order($index) [list "" [plain_name $inst]]
            set net [[$inst findITerm Q] getNet]
        }
    }
}

# CHAIN MAP AND BENCH INCLUDE
# Position 0 is the flop next to scan_in.
set longest 0
set file [open $out/chains.txt w]
for {set index 0} {$index < $chains} {incr index} {
    set position 0
    foreach entry $order($index) {
        lassign $entry scope name
        puts $file "$index $position [expr {$scope eq "" ? $name : "$scope/$name"}]"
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
