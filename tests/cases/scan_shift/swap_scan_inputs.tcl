lassign $argv source chains output chain first second

# Flops at two positions of one chain
set names [dict create]
set file [open $chains]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> index position name clock]} {
        error "unreadable line in $chains: $line"
    }
    if {$index == $chain && $position in [list $first $second]} {
        dict set names $position $name
    }
}
close $file

set file [open $source]
set text [read $file]
close $file

# Range of each flop's SCD connection
set ranges {}
foreach position [list $first $second] {
    set name [dict get $names $position]
    set header [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? "$name " : "\\$name "}]
    set start [string first " $header" $text]
    if {$start < 0} {
        error "no instance $name in $source"
    }
    if {![regexp -start $start -indices {\.SCD\(([^;]*?)\),?\s} $text -> range]} {
        error "no SCD connection on $name"
    }
    lappend ranges $range
}

# Swap, the later range first
lassign $ranges one two
set one_net [string range $text {*}$one]
set two_net [string range $text {*}$two]
if {[lindex $one 0] > [lindex $two 0]} {
    set text [string replace $text {*}$one $two_net]
    set text [string replace $text {*}$two $one_net]
} else {
    set text [string replace $text {*}$two $one_net]
    set text [string replace $text {*}$one $two_net]
}
puts "chain $chain: SCD of [dict get $names $first] now $two_net, of [dict get $names $second] now $one_net"

set file [open $output w]
puts -nonewline $file $text
close $file
