source flow/scripts/corners.tcl
set stage $::env(STAGE)
load_stage $stage

# EXTRACTION
set ::clock_tree_built 1
read_stage_constraints
set_propagated_clock [all_clocks]
write_corner_parasitics $stage
read_corner_parasitics $stage

# TIMING
report_corner_slacks $stage
report_clock_figures $stage
set report $build/$level/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_check_types -max_slew -max_capacitance -max_fanout
