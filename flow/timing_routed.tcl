# ============================================================================
# timing_routed.tcl : timing of the routed partition at one corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# One corner a session, as sign-off times it
set corner $::env(CORNER)

read_stage 7_droute
read_corner_libraries $corner
set ::clock_tree_built 1
read_constraints
set_layout_rules

# The kit's extraction rules hold one nominal set, so both corners are
# timed on the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set report $layout_dir/8_timing_$corner.rpt
report_design_area                                                           >  $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_checks -path_delay max -group_path_count 20 -format end               >> $report
report_checks -path_delay min -group_path_count 20 -format end               >> $report
report_check_types -max_fanout -max_slew -max_capacitance -violators         >> $report
report_corner_figures routed $corner
