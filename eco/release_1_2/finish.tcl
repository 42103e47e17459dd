# ============================================================================
# finish.tcl : checks and timing of the changed top level
# ============================================================================

source [file dirname [file normalize [info script]]]/../../flow/load.tcl

set eco_def $::env(ECO_DEF)
set held_in $::env(ECO_DONT_TOUCH)

read_physical
read_def $eco_def
set block [ord::get_db_block]

# dont_touch as the base held it
set source [open $held_in]
foreach line [split [string trim [read $source]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        puts "eco: FAIL  dont_touch $kind $name is not in the changed design"
        exit 1
    }
    $object setDoNotTouch 1
}
close $source

read_corner_libraries
set ::fsp_scan_free    1
set ::clock_tree_built 1
read_constraints
set_layout_rules

# ----------------------------------------------------------------------------
# Checks on the routed wires
# ----------------------------------------------------------------------------
drt::check_drc -output_file $layout_dir/7_droute_drc_check.rpt
set markers 0
if {[file exists $layout_dir/7_droute_drc_check.rpt]} {
    set source [open $layout_dir/7_droute_drc_check.rpt]
    foreach line [split [read $source] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $source
}
puts "droute: $markers rule violations in the fresh check"
puts "droute: [check_antennas -report_file $layout_dir/7_droute_antenna.rpt] antenna violations left"
puts "droute: [check_wiring] wiring faults"

# ----------------------------------------------------------------------------
# Timing through the new logic
# ----------------------------------------------------------------------------
extract_corners $layout_dir/7_eco_nominal.spef \
    [dict create slow $layout_dir/7_eco_slow.spef fast $layout_dir/7_eco_fast.spef]
read_constraints
report_corner_figures eco

set spare_pins {}
foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]] && [[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend spare_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}
puts "eco: [llength $spare_pins] spare outputs drive logic"
set report $layout_dir/7_eco_timing.rpt
foreach corner {slow fast} {
    foreach delay {max min} {
        set slacks {}
        foreach path [find_timing_paths -through $spare_pins -path_delay $delay -corner $corner] {
            lappend slacks [get_property $path slack]
        }
        puts [format "figure eco      %-4s %s through the new logic %7.3f" $corner $delay [tcl::mathfunc::min {*}$slacks]]
    }
}
report_checks -through $spare_pins -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3                              >  $report
report_checks -through $spare_pins -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_check_types -max_fanout -max_slew -max_capacitance -violators         >> $report

# Fanout, slew and load limits on the extracted wires, which the new nets
# must keep as sign-off's electrical check does
set limits_over 0
foreach check {max_fanout max_slew max_capacitance} {
    set count [sta::${check}_violation_count]
    puts "eco: $count pins over $check"
    incr limits_over $count
}
if {$limits_over > 0} {
    report_check_types -max_fanout -max_slew -max_capacitance -violators
    puts "eco: FAIL  $limits_over pins over their fanout, slew or load limits"
    exit 1
}

write_stage 7_droute
