# ============================================================================
# handoff_sdc.tcl : constraints of one level, mode and corner in numbers
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set mode        $::env(MODE)
set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)
set name        ${level}_${mode}_$corner
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# The top is read with its partitions' routed netlists and parasitics in
# place of their views, so that its budgets count from the mean arrival at
# every register of the clock, partitions included, as flat timing counts
# them.
if {[info exists block_masters]} {
    read_liberty [dict get $cell_libs $corner]
    set partition_srams {}
    foreach block $block_masters {
        set netlist [open $handoff_dir/$block.v]
        foreach master [regexp -all -inline {RM_IHPSG13_\w+} [read $netlist]] {
            if {$master ni $sram_masters && $master ni $partition_srams} {
                lappend partition_srams $master
            }
        }
        close $netlist
    }
    foreach sram [concat $sram_masters $partition_srams] {
        read_liberty $sram_dir/lib/${sram}_[dict get $sram_corner $corner].lib
    }
    read_verilog $handoff_dir/$level.v
    foreach block $block_masters {
        read_verilog $handoff_dir/$block.v
    }
    link_design $level
    read_spef $handoff_dir/${level}_$corner.spef
    foreach block $block_masters {
        foreach instance [get_cells -filter "ref_name == $block" *] {
            read_spef -path [get_full_name $instance] $handoff_dir/${block}_$corner.spef
        }
    }
} else {
    read_stage 7_droute
    read_libraries $corner
    read_spef $handoff_dir/${level}_$corner.spef
}

set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Worst slack by path group
# ----------------------------------------------------------------------------
# Written as flat timing writes them, for the check that reads the
# constraints back.
set figures [open $work_dir/$name.slack w]
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set text [with_output_to_variable text {
        report_checks -path_delay $side -format end -group_path_count 1 -digits 3
    }; set text]
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
            continue
        }
        if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            puts $figures [format "slack: %-5s %-12s worst %8.3f" $check $group $slack]
        }
    }
}
close $figures

# ----------------------------------------------------------------------------
# Constraints as the session holds them
# ----------------------------------------------------------------------------
write_sdc -no_timestamp -digits 6 $work_dir/${name}_written.sdc

set source [open $work_dir/${name}_written.sdc]
set lines [split [string trimright [read $source] \n] \n]
close $source

# ----------------------------------------------------------------------------
# Port delays with a reference pin
# ----------------------------------------------------------------------------
set delays {}
foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^{}]+)\}\] (.*)$} \
              $line -> command value options pin objects]} {
        if {[string match *-reference_pin* $line]} {
            error "unparsed reference pin in: $line"
        }
        continue
    }
    if {[regexp -- {-clock_fall} $options]} {
        error "a delay from the falling clock edge is not resolved: $line"
    }
    if {[regexp {(^| )-max( |$)} $options]} {
        set sides max
    } elseif {[regexp {(^| )-min( |$)} $options]} {
        set sides min
    } else {
        set sides {min max}
    }
    regsub -all {(^| )-m(in|ax)(?= |$)} $options {} options
    foreach port [subst $objects] {
        foreach side $sides {
            lappend delays [list $line $command $value [string trim $options] $pin [get_full_name $port] $side]
        }
    }
}

# Worst slack of the paths through each port, with and without the credit
# for the clock path that a path shares with the reference register
proc port_slack {command port side} {
    set option [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
    set text [with_output_to_variable text {
        report_checks $option [get_ports $port] -path_delay $side -format end -digits 6
    }; set text]
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            return $slack
        }
    }
    return ""
}

set credited {}
foreach delay $delays {
    lassign $delay line command value options pin port side
    dict set credited $command $port $side [port_slack $command $port $side]
}
set sta_crpr_enabled 0
set credit {}
dict for {command ports} $credited {
    dict for {port sides} $ports {
        dict for {side slack} $sides {
            set plain [port_slack $command $port $side]
            set value 0.0
            if {$slack ne "" && $plain ne ""} {
                set value [expr {$slack - $plain}]
            }
            dict set credit $command $port $side $value
        }
    }
}
set sta_crpr_enabled 1

# ----------------------------------------------------------------------------
# Port delays in numbers
# ----------------------------------------------------------------------------
# A budget counts from the clock arrival at a reference register, the one
# nearest the mean, and the timer takes that register's late arrival for an
# input's latest and an output's earliest data and the early one for the
# others. Each delay is written against the clock edge instead, with that
# arrival at this corner added. The timer also credits an output path with
# the clock path that it shares with the reference register, so each port's
# delay takes the credit of its worst path, and the port keeps its worst
# slack.
proc reference_arrival {pin side} {
    set value [get_property [get_pins $pin] arrival_${side}_rise]
    if {![string is double -strict $value]} {
        error "no $side arrival at the reference pin $pin"
    }
    return $value
}

set references {}
set resolved {}
set largest_credit 0.0
foreach delay $delays {
    lassign $delay line command value options pin port side
    set arrival_side [expr {($command eq "set_input_delay") == ($side eq "max") ? "max" : "min"}]
    set arrival [reference_arrival $pin $arrival_side]
    set port_credit [dict get $credit $command $port $side]
    set largest_credit [expr {max($largest_credit, $port_credit)}]
    set sign [expr {$side eq "max" ? -1 : 1}]
    if {$command eq "set_input_delay"} {
        set number [expr {$value + $arrival + $sign * $port_credit}]
    } else {
        set number [expr {$value - $arrival + $sign * $port_credit}]
    }
    dict set references $pin $arrival_side $arrival
    dict lappend resolved $line [format "%s %.6f %s -%s \[get_ports {%s}\]" $command $number $options $side $port]
}

set target [open $handoff_dir/$name.sdc w]
puts $target "# $name.sdc : $level constraints, $mode mode, $corner corner"
puts $target "# Generated by make handoff (flow/handoff_sdc.tcl) from the routed layout"
puts $target "# Port delays count from the clock edge. Reference registers and their"
puts $target "# clock arrivals at this corner, which the delays include:"
dict for {pin sides} $references {
    set early [expr {[dict exists $sides min] ? [format %.6f [dict get $sides min]] : "-"}]
    set late  [expr {[dict exists $sides max] ? [format %.6f [dict get $sides max]] : "-"}]
    puts $target "#   $pin early $early late $late"
}
set written {}
foreach line $lines {
    if {[dict exists $resolved $line]} {
        if {![dict exists $written $line]} {
            puts $target [join [dict get $resolved $line] \n]
            dict set written $line 1
        }
    } else {
        puts $target $line
    }
}
close $target

puts [format "handoff: %s.sdc, %d port delays resolved against %d reference pins, largest credit %.3f ns" \
    $name [llength $delays] [dict size $references] $largest_credit]
