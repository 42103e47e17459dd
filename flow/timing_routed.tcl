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

extract_corners $layout_dir/8_timing_${corner}_nominal.spef \
    [dict create $corner $layout_dir/8_timing_$corner.spef]
# Port budgets count from the mean register arrival on the extracted wires
read_constraints

# Register clock arrivals
# Each is taken midway between its early and late arrival, as the port
# budgets count it. SRAMs and clock gates are left out.
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters || [llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
        continue
    }
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "figure routed   %-4s registers %d arrival %.3f to %.3f mean %.3f spread %.3f" \
    $corner [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]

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
