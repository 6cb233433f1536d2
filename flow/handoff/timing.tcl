source flow/handoff/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set out $handoff/$level

# HAND-OFF VIEWS ONLY
# The netlist, SDC and parasitics are the hand-off files themselves. Only
# the cell views come from the kit and the grade.
set netlist $out/$level.v
set sdc $out/$level.$mode.$corner.sdc
set spef $out/${level}_$corner.spef
set libraries [corner_libraries $corner]
foreach file $libraries {
    read_liberty $file
}
read_verilog $netlist
link_design $level
read_sdc $sdc
read_spef $spef

set channel [open $sdc]
set constraints [split [read $channel] "\n"]
close $channel
sta::redirect_string_begin
report_parasitic_annotation
set annotation [string trim [sta::redirect_string_end]]
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    error "$spef does not annotate every driver's net of $netlist whole"
}

# HEAD
file mkdir $out/timing
set report $out/timing/$level.$mode.$corner.rpt
set channel [open $report w]
puts $channel "$level timing, mode $mode, corner $corner, with the sign-off parasitics"
puts $channel ""
puts $channel "Netlist      [file tail $netlist]"
puts $channel "Constraints  [file tail $sdc]"
puts $channel "Parasitics   [file tail $spef]"
puts $channel "Cell views   [join [lmap file $libraries {file tail $file}] "\n             "]"
puts $channel ""
puts $channel "Derates and uncertainty, as the SDC sets them:"
foreach line [lsearch -all -inline -regexp $constraints {^set_(timing_derate|clock_uncertainty) }] {
    puts $channel "  $line"
}
puts $channel ""
puts $channel $annotation

# SUMMARY
puts $channel ""
puts $channel [format "%-6s %10s %10s %20s" Check "WNS (ns)" "TNS (ns)" "Violating endpoints"]
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set violating [sta::endpoint_violation_count $side]
    puts $channel [format "%-6s %10.3f %10.3f %20d" $check $worst $total $violating]
    puts [format "HANDOFF TIMING %s %s %s %s WNS %.3f ns TNS %.3f ns violating %d" \
        $level $mode $corner $check $worst $total $violating]
}
puts $channel ""
close $channel

# WORST PATHS OF EACH GROUP
set channel [open $report a]
puts $channel "Setup, the five worst paths of each path group"
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
set channel [open $report a]
puts $channel ""
puts $channel "Hold, the five worst paths of each path group"
close $channel
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
