set check BOUNDARY
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set margins [dict create setup $::env(SETUP_MARGIN) hold $::env(HOLD_MARGIN)]   ;# ns the views may read above flat

# BOTH ANALYSES
# Without ANALYSIS the script runs itself twice, on the views and then
# flat, each in a session of its own, and compares their pin tables.
if {![info exists ::env(ANALYSIS)]} {
    file mkdir $out
    foreach analysis {view flat} {
        set ::env(ANALYSIS) $analysis
        set ::env(TABLE) $out/${mode}_${corner}_$analysis.tsv
        file delete $::env(TABLE)
        set log $out/${mode}_${corner}_$analysis.log
        set ::env(REFERENCE) $out/${mode}_${corner}_view.tsv.reference
        if {[catch {exec sta -no_init -no_splash -exit [info script] > $log 2>@1}]} {
            puts "$check FAIL $mode $corner: the $analysis analysis stopped, see $log"
            exit 1
        }
    }
    unset ::env(ANALYSIS)

    foreach analysis {view flat} {
        set channel [open $out/${mode}_${corner}_$analysis.tsv]
        set lines [split [string trim [read $channel]] "\n"]
        close $channel
        if {[lindex $lines end] ne "end"} {
            puts "$check FAIL $mode $corner: the $analysis table is incomplete"
            exit 1
        }
        foreach line [lrange $lines 0 end-1] {
            lassign [split $line "\t"] pin direction setup hold
            dict set slacks $pin $analysis [list $setup $hold]
            dict set directions $pin $direction
        }
    }

    # COMPARISON
    # A pin that flat timing constrains and the views do not counts as
    # optimistic without bound.
    set rows {}
    set unconstrained {}
    set view_only 0
    dict for {pin found} $slacks {
        foreach analysis {view flat} {
            if {![dict exists $found $analysis]} {
                dict set found $analysis {none none}
            }
        }
        foreach side {setup hold} index {0 1} {
            set view [lindex [dict get $found view] $index]
            set flat [lindex [dict get $found flat] $index]
            if {$flat eq "none"} {
                incr view_only [expr {$view ne "none"}]
            } elseif {$view eq "none"} {
                lappend unconstrained "$pin $side"
            } else {
                lappend rows [list $pin [dict get $directions $pin] $side $view $flat [expr {$view - $flat}]]
            }
        }
    }
    if {[llength $rows] == 0} {
        puts "$check FAIL $mode $corner: no boundary pin has a slack"
        exit 1
    }
    set rows [lsort -real -decreasing -index 5 $rows]
    foreach row $rows {
        lassign $row pin direction side view flat difference
        puts [format "$check PIN %s %s %-32s %-6s %-5s view %8.3f flat %8.3f difference %+.3f" \
            $mode $corner $pin $direction $side $view $flat $difference]
    }
    foreach item $unconstrained {
        puts "$check UNCONSTRAINED $mode $corner $item: timed flat, not through the views"
    }

    # VERDICT
    set failed [llength $unconstrained]
    foreach side {setup hold} {
        set checked [lsearch -all -inline -index 2 -exact $rows $side]
        if {[llength $checked] == 0} {
            puts "$check FAIL $mode $corner: no boundary pin has a $side slack"
            exit 1
        }
        set over 0
        foreach row $checked {
            incr over [expr {[lindex $row 5] > [dict get $margins $side]}]
        }
        lassign [lindex $checked 0] pin direction - view flat difference
        puts [format "$check %s %s %s: %d pins, worst difference %+.3f ns (%s), %d above the %.3f ns margin" \
            $mode $corner $side [llength $checked] $difference $pin $over [dict get $margins $side]]
        incr failed $over
    }
    puts "$check $mode $corner: [llength $unconstrained] pin checks timed flat only, $view_only through the views only"
    if {$failed} {
        puts "$check FAIL $mode $corner"
        exit 1
    }
    puts "$check PASS $mode $corner"
    exit 0
}

# ONE ANALYSIS
set analysis $::env(ANALYSIS)
source scripts/load_top.tcl

# LATENCY-FREE BOUNDS
# A view's check holds the partition's own clock latency, so it cannot
# serve a set_max_delay -ignore_clock_latency path into the partition (rst_n
# in scan shift read 1.2 ns better through the views than flat). Such paths
# are left out of both analyses.
write_sdc -no_timestamp $::env(TABLE).sdc
set channel [open $::env(TABLE).sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set bounded {}
foreach line [split $text "\n"] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency.* -from (.*)$} $line -> from]} {
        lappend bounded {*}[regexp -all -inline -- {get_ports \{[^\}]*\}} $from]
    }
}
set bounded [lsort -unique [lmap item $bounded {lindex $item 1}]]
if {[llength $bounded]} {
    set_false_path -setup -from [get_ports $bounded]
    puts "$check BOUNDED $mode $corner: paths from $bounded left out"
}

# PIN SLACKS
# Flat, a partition pin is hierarchical and has no slack of its own. Every
# path through an output passes one of its loads outside the partition, and
# every path through an input one of its loads inside, so the worst of
# those loads is the pin's.
# Pin slacks are read without clock reconvergence credit. With it, the
# timer's pin slack on a view output missed the worst path through it (2.097
# against 1.566 ns on u_port2/cfg_rdata[24], signoff-6). The credit in the
# views never reaches past the partition pin, so it is at most the flat
# one and leaving it out of both keeps the difference an upper bound.
set sta_crpr_enabled 0
proc slack {pins side} {
    set worst none
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {![string is double -strict $value] || abs($value) > 1e6} continue
        if {$worst eq "none" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

set ends {}
foreach partition $partitions {
    set name [get_full_name $partition]
    foreach pin [get_pins $name/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {$analysis eq "view"} {
            set loads [list $pin]
        } else {
            set loads {}
            set iterator [$pin connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {![$other is_leaf] && ![$other is_top_level_port]} continue
                set inside [string match $name/* [get_full_name $other]]
                if {$inside == ($direction eq "input")} {
                    lappend loads $other
                }
            }
            $iterator finish
        }
        if {[llength $loads] == 0 || [llength [get_property [lindex $loads 0] clocks]]} continue
        dict set ends [get_full_name $pin] [list $direction $loads]
    }
}

proc pin_slacks {} {
    global ends
    set slacks {}
    dict for {pin end} $ends {
        lassign $end direction loads
        dict set slacks $pin [list [slack $loads max] [slack $loads min]]
    }
    return $slacks
}

proc lesser {a b} {
    if {$a eq "none"} {
        return $b
    } elseif {$b eq "none"} {
        return $a
    }
    expr {min($a, $b)}
}

# PORT REFERENCE
# The SDC counts port delays from the register nearest the mean clock
# arrival, which flat timing finds among the partitions' registers too. Its
# delays cannot be replaced once set, so a flat slack whose worst path
# starts or ends at a top port is moved by the difference between that
# register's clock arrival and the view session's register's. Register
# paths are read apart, with the ports' paths cut, to tell the two kinds.
# A pin whose worst flat path is a register path keeps it, although a
# moved port path through it might then be worse.
if {$analysis eq "view"} {
    set slacks [pin_slacks]
    set channel [open $::env(REFERENCE) w]
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $channel "[lindex [split $key ,] 0] [get_full_name $::clock_arrival::chosen($key)]"
    }
    close $channel
} else {
    set channel [open $::env(REFERENCE)]
    foreach line [split [string trim [read $channel]] "\n"] {
        dict set references {*}$line
    }
    close $channel
    set own [get_full_name $::clock_arrival::chosen([lsearch -inline [array names ::clock_arrival::chosen] clk,*])]
    set view [get_pins [dict get $references clk]]
    set flat [get_pins $own]
    set early [expr {[get_property $view arrival_min_rise] - [get_property $flat arrival_min_rise]}]
    set late [expr {[get_property $view arrival_max_rise] - [get_property $flat arrival_max_rise]}]
    puts [format "$check REFERENCE %s %s flat %s, view %s, %+.3f ns early, %+.3f ns late" \
        $mode $corner $own [dict get $references clk] $early $late]

    set all [pin_slacks]
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
    set registers [pin_slacks]

    set slacks {}
    set moved 0
    dict for {pin end} $ends {
        if {[lindex $end 0] eq "input"} {
            set shift [list [expr {-$late}] $early]
        } else {
            set shift [list $late [expr {-$early}]]
        }
        set final {}
        foreach value [dict get $all $pin] register [dict get $registers $pin] offset $shift {
            if {$value ne "none" && ($register eq "none" || $value < $register)} {
                set value [lesser $register [expr {$value + $offset}]]
                incr moved
            }
            lappend final $value
        }
        dict set slacks $pin $final
    }
    puts "$check REFERENCE $mode $corner $moved pin slacks moved"
}

set table [open $::env(TABLE) w]
dict for {pin found} $slacks {
    lassign $found setup hold
    if {$setup eq "none" && $hold eq "none"} continue
    puts $table [join [list $pin [lindex [dict get $ends $pin] 0] $setup $hold] "\t"]
}
puts $table end
close $table
