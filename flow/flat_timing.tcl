# ============================================================================
# flat_timing.tcl : flat timing of the top and its partitions
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set flat_dir     $::env(FLAT_DIR)
set step         $::env(FLAT_STEP)

set_thread_count $::env(THREADS)

set top_level       esposende_fsp
set partition_level fsp_engine
set main_clock      clk

# ----------------------------------------------------------------------------
# Netlist and parasitics of one level
# ----------------------------------------------------------------------------
# A routed level is extracted with the kit's rules. A level without wires
# gets the estimate from its placement.
if {$step eq "views"} {
    set level $::env(FLAT_LEVEL)
    read_db $::env(FLAT_DB)
    write_verilog $flat_dir/$level.v

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $flat_dir/$level.spef
        set source extracted
    } else {
        read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        source $platform_dir/setRC.tcl
        set_extraction_rules_file $platform_dir/rcx_patterns.rules
        estimate_parasitics -placement -spef_file $flat_dir/$level.spef
        set source estimated
    }

    # Corner copies
    # Sign-off times the slow corner at maximum RC and the fast one at
    # minimum RC, 12% above and below the nominal capacitance.
    set source_file [open $flat_dir/$level.spef]
    set nominal [read $source_file]
    close $source_file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in $flat_dir/$level.spef"
        }
        set target [open $flat_dir/${level}_$corner.spef w]
        puts -nonewline $target $scaled
        close $target
    }

    set out [open $flat_dir/$level.source w]
    puts $out "$source $routed $::env(FLAT_DB)"
    close $out
    puts "views: $level parasitics $source, $routed routed nets, from $::env(FLAT_DB)"
    exit
}

# ----------------------------------------------------------------------------
# Flat design at one corner
# ----------------------------------------------------------------------------
set mode   $::env(MODE)
set corner $::env(CORNER)
set sdc    $::env(SDC)
set report $::env(REPORT)

set cell_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}

read_liberty $platform_dir/lib/$cell_lib
foreach sram $sram_masters {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
read_verilog $flat_dir/$top_level.v
read_verilog $flat_dir/$partition_level.v
link_design $top_level

# Parasitics, the partition's once for each instance
read_spef $flat_dir/${top_level}_$corner.spef
set partitions [get_cells -filter "ref_name == $partition_level" *]
if {![llength $partitions]} {
    error "no instance of $partition_level in $top_level"
}
foreach instance $partitions {
    read_spef -path [get_full_name $instance] $flat_dir/${partition_level}_$corner.spef
}

set status PASS
proc fail {} {
    set ::status FAIL
}

proc read_source {level} {
    set file [open $::flat_dir/$level.source]
    set words [gets $file]
    close $file
    return $words
}
lassign [read_source $top_level] top_parasitics top_wires
lassign [read_source $partition_level] partition_parasitics
puts "flat: mode $mode corner $corner"
puts "parasitics: top $top_parasitics ($top_wires routed nets), partition $partition_parasitics, [llength $partitions] instances"
if {$top_parasitics ne "extracted" || $partition_parasitics ne "extracted"} {
    puts "parasitics: a level has no routed wires, so its figures are estimates"
}
set annotation [with_output_to_variable text { report_parasitic_annotation -report_unannotated }; set text]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "unparsed annotation report: $annotation"
}
puts "parasitics: $unannotated drivers without parasitics, timed on pin loads"

# Each driver without parasitics is sorted: a spare cell's open output, any
# other output that drives nothing (unused SRAM data bits and partition
# outputs that the top leaves open), or one that drives a load, whose timing
# then rests on pin loads alone and fails the run.
set spare_open  0
set other_open  0
set loaded      {}
set listed      0
foreach line [split $annotation \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        continue
    }
    incr listed
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {$loads} {
        lappend loaded $name
    } elseif {[string match spare_* [lindex [split $name /] end-1]]} {
        incr spare_open
    } else {
        incr other_open
    }
}
if {$listed != $unannotated} {
    puts "parasitics: $listed of $unannotated drivers without parasitics found by name"
    fail
}
puts "parasitics: of those, $spare_open open spare outputs, $other_open other open outputs, [llength $loaded] with loads [lrange $loaded 0 9]"
if {[llength $loaded]} {
    fail
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's own tree is judged by the clock pins that a top input drives
# directly: more than the kit's fanout limit of 8 means no tree. Without one,
# propagated clocks would be timed through one unbuffered net, so both
# levels are then timed with ideal clocks.
set direct_clock_pins 0
foreach port [all_inputs] {
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    set clock_pins 0
    foreach pin $loads {
        if {[get_property $pin lib_pin_name] in {CLK A_CLK B_CLK}} {
            incr clock_pins
        }
    }
    set direct_clock_pins [expr {max($direct_clock_pins, $clock_pins)}]
}
set top_tree [expr {$direct_clock_pins <= 8}]

set ::clock_tree_built $top_tree
read_sdc $sdc
if {$top_tree} {
    puts "clocks: propagated, the top has a clock tree"
} else {
    puts "clocks: ideal, the top has no clock tree ($direct_clock_pins clock pins on one top input)"
}
set period [get_property [get_clocks $main_clock] period]

# ----------------------------------------------------------------------------
# Slack by path group
# ----------------------------------------------------------------------------
# Each path group is a capture clock, or one of the asynchronous and path
# delay groups of the constraints.
proc group_slacks {side} {
    with_output_to_variable violations {
        report_checks -path_delay $side -format end -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0.0 -digits 3
    }
    with_output_to_variable worst {
        report_checks -path_delay $side -format end -group_path_count 1 -digits 3
    }
    set groups {}
    foreach {body tns} [list $worst 0 $violations 1] {
        set group ""
        foreach line [split $body \n] {
            if {[regexp {^(?:max_delay/setup|min_delay/hold) group (.+)$} $line -> group]} {
                continue
            }
            if {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
                if {!$tns} {
                    dict set groups $group worst $slack
                    dict set groups $group tns 0.0
                } elseif {$slack < 0} {
                    dict set groups $group tns [expr {[dict get $groups $group tns] + $slack}]
                }
            }
        }
    }
    return $groups
}

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set groups [group_slacks $side]
    if {![dict size $groups]} {
        puts "slack: $check no constrained path"
        fail
    }
    dict for {group figures} $groups {
        set worst [dict get $figures worst]
        set tns   [dict get $figures tns]
        set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
        if {$worst < 0} {
            fail
        }
        puts [format "slack: %-5s %-12s worst %8.3f tns %10.3f %s" $check $group $worst $tns $verdict]
    }
}

# Paths across a partition boundary
set boundary_pins {}
foreach instance $partitions {
    foreach pin [get_pins [get_full_name $instance]/*] {
        lappend boundary_pins $pin
    }
}
report_checks -path_delay max -through $boundary_pins -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3                                          >  $report
report_checks -path_delay min -through $boundary_pins -group_path_count 5 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3                                          >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3                 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 3                 >> $report
foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set text [with_output_to_variable text {
        report_checks -path_delay $side -through $boundary_pins -group_path_count 1 -format end -digits 3
    }; set text]
    foreach line [split $text \n] {
        if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
            puts [format "boundary: %-5s worst %8.3f at %s" $check $slack $endpoint]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# A clock pin's arrival is taken midway between its early and late arrival
# of the rising edge, as the port budgets count it.
proc arrivals {pin clock} {
    set text [with_output_to_variable text { report_arrival -digits 6 $pin }; set text]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name rise_early rise_late fall_early fall_late]
            && $name eq $clock} {
            set found [list $rise_early $rise_late $fall_early $fall_late]
        }
    }
    return $found
}

proc clock_arrival {pin clock} {
    lassign [arrivals $pin $clock] early late
    if {$early eq "" || $early eq "---"} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc level_of {name} {
    foreach instance $::partitions {
        if {[string match "[get_full_name $instance]/*" $name]} {
            return [get_full_name $instance]
        }
    }
    return top
}

# Registers by level and clock; SRAMs and clock gates are no sinks of a tree
set registers [dict create]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $sram_masters
            || [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]]} {
            continue
        }
        set arrival [clock_arrival $pin $clock_name]
        if {$arrival ne ""} {
            dict lappend registers [level_of [get_full_name $pin]] $clock_name $arrival
        }
    }
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc level_mean {level clock} {
    if {![dict exists $::registers $level] || ![dict exists [dict get $::registers $level] $clock]} {
        return ""
    }
    set values {}
    foreach {name arrival} [dict get $::registers $level] {
        if {$name eq $clock} {
            lappend values $arrival
        }
    }
    mean $values
}

foreach instance $partitions {
    set name [get_full_name $instance]
    set partition_mean($name) [level_mean $name $main_clock]
    if {$partition_mean($name) eq ""} {
        error "no register of $name on $main_clock"
    }
    puts [format "clock: %-10s mean arrival %7.3f" $name $partition_mean($name)]
}

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The budgets are the partition's [[timing.port]] entries of its sign-off
# configuration. The outside share of an input is the arrival at the
# partition's first cells less the partition's mean clock arrival. The
# outside share of an output is the time that the top takes from the
# partition's driver to its capture register, counted as an output delay:
# period plus mean arrival less setup uncertainty less the required time at
# the driver, and for hold the mean arrival plus hold uncertainty less the
# early required time. Both shares include the few microns of wire inside
# the partition, so they err on the safe side.
set budget_file   $::env(BUDGETS)
set setup_uncertainty 0.2
set hold_uncertainty  0.05

proc read_port_budgets {path mode} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set entries {}
    set entry ""
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} {
            continue
        }
        if {[string match {\[*} $line]} {
            if {$entry ne ""} {
                lappend entries $entry
            }
            set entry [expr {$line eq "\[\[timing.port\]\]" ? [dict create modes {}] : ""}]
            continue
        }
        if {$entry eq ""} {
            continue
        }
        if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
            error "unparsed line in $path: $line"
        }
        dict set entry $key [string map {\" "" \[ "" \] "" , " "} $value]
    }
    if {$entry ne ""} {
        lappend entries $entry
    }
    set budgets {}
    foreach entry $entries {
        if {[llength [dict get $entry modes]] == 0 || $mode in [dict get $entry modes]} {
            lappend budgets $entry
        }
    }
    return $budgets
}

# A port that an entry names without a budget of its kind, such as the
# clock, has none; a port that no entry names is an error.
proc port_budget {budgets port key} {
    set named 0
    foreach entry $budgets {
        if {[string match [dict get $entry name] $port]} {
            set named 1
            if {[dict exists $entry $key]} {
                return [list [dict get $entry name] {*}[dict get $entry $key]]
            }
        }
    }
    return [expr {$named ? "none" : ""}]
}

set budgets [read_port_budgets $budget_file $mode]
if {![llength $budgets]} {
    error "no port budget for mode $mode in $budget_file"
}

proc worst_of {values side} {
    set numbers {}
    foreach value $values {
        if {[string is double -strict $value]} {
            lappend numbers $value
        }
    }
    if {![llength $numbers]} {
        return ""
    }
    tcl::mathfunc::$side {*}$numbers
}


set worst_use ""
set untimed_ports [dict create]
foreach instance $partitions {
    set name [get_full_name $instance]
    set mean $partition_mean($name)
    set groups [dict create]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set key [expr {$direction eq "input" ? "input_ns" : "output_ns"}]
        set budget [port_budget $budgets $port $key]
        if {$budget eq ""} {
            puts "budget: $name/$port has no entry"
            fail
            continue
        }
        if {$budget eq "none"} {
            continue
        }
        lassign $budget group hold_budget setup_budget
        set neighbours [get_fanout -from $pin -pin_levels 1]
        if {$direction ne "input"} {
            set neighbours [get_fanin -to $pin -pin_levels 1]
        }
        set inner {}
        foreach neighbour $neighbours {
            set wanted [expr {$direction eq "input" ? "input" : "output"}]
            if {[string match $name/* [get_full_name $neighbour]] && [get_full_name $neighbour] ne "$name/$port"
                && [get_property $neighbour direction] eq $wanted} {
                lappend inner $neighbour
            }
        }
        set setup ""
        set hold  ""
        if {$direction eq "input"} {
            set late {}
            set early {}
            foreach load $inner {
                lassign [arrivals $load $main_clock] rise_early rise_late fall_early fall_late
                lappend late $rise_late $fall_late
                lappend early $rise_early $fall_early
            }
            set late  [worst_of $late max]
            set early [worst_of $early min]
            if {$late ne ""} {
                set setup [expr {$late - $mean}]
                set hold  [expr {$early - $mean}]
            }
        } else {
            if {[llength $inner] > 1} {
                error "$name/$port has several drivers"
            }
            set driver [lindex $inner 0]
            set required_late {}
            set required_early {}
            if {$driver ne ""} {
                lassign [arrivals $driver $main_clock] rise_early rise_late fall_early fall_late
                foreach edge {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
                    set slack_max [get_property $driver slack_max_$edge]
                    set slack_min [get_property $driver slack_min_$edge]
                    if {$late ne "" && $late ne "---" && [string is double -strict $slack_max] && abs($slack_max) < 1e6} {
                        lappend required_late [expr {$late + $slack_max}]
                    }
                    if {$early ne "" && $early ne "---" && [string is double -strict $slack_min] && abs($slack_min) < 1e6} {
                        lappend required_early [expr {$early - $slack_min}]
                    }
                }
            }
            if {[llength $required_late]} {
                set setup [expr {$period + $mean - $setup_uncertainty - [worst_of $required_late min]}]
            }
            if {[llength $required_early]} {
                set hold [expr {$mean + $hold_uncertainty - [worst_of $required_early max]}]
            }
        }

        set group_key [list $group [string range $direction 0 2]]
        if {![dict exists $groups $group_key]} {
            dict set groups $group_key [dict create ports 0 timed 0 setups {} holds {} \
                setup_budget $setup_budget hold_budget $hold_budget]
        }
        dict set groups $group_key ports [expr {[dict get $groups $group_key ports] + 1}]
        if {$setup ne ""} {
            dict set groups $group_key timed [expr {[dict get $groups $group_key timed] + 1}]
            dict set groups $group_key setups [linsert [dict get $groups $group_key setups] end [list $setup $port]]
        }
        if {$setup eq "" && $hold eq ""} {
            dict set untimed_ports $name/$port 1
        }
        if {$hold ne ""} {
            dict set groups $group_key holds [linsert [dict get $groups $group_key holds] end [list $hold $port]]
        }
    }

    # One line for each group of ports
    dict for {group_key figures} $groups {
        lassign $group_key group direction
        set verdict PASS
        set line [format "budget: %-9s %-7s %-3s ports %3d timed %3d" $name $group $direction \
            [dict get $figures ports] [dict get $figures timed]]
        set setup_budget [dict get $figures setup_budget]
        set hold_budget  [dict get $figures hold_budget]
        if {[llength [dict get $figures setups]]} {
            lassign [lindex [lsort -real -index 0 -decreasing [dict get $figures setups]] 0] worst_setup setup_port
            append line [format "  setup %7.3f of %6.3f" $worst_setup $setup_budget]
            if {$worst_setup > $setup_budget} {
                set verdict FAIL
            }
            set use [expr {$worst_setup / $setup_budget}]
            if {$worst_use eq "" || $use > [lindex $worst_use 0]} {
                set worst_use [list $use $name $setup_port $worst_setup $setup_budget]
            }
        } else {
            append line "  setup no path        "
        }
        if {[llength [dict get $figures holds]]} {
            lassign [lindex [lsort -real -index 0 [dict get $figures holds]] 0] worst_hold hold_port
            append line [format "  hold %7.3f from %6.3f" $worst_hold $hold_budget]
            if {$worst_hold < $hold_budget} {
                set verdict FAIL
            }
        } else {
            append line "  hold no path         "
        }
        if {$verdict eq "FAIL"} {
            fail
        }
        puts "$line  $verdict"
    }
}
if {$worst_use ne ""} {
    lassign $worst_use use name port figure budget
    puts [format "budget: worst setup use %.0f%% at %s/%s, %.3f of %.3f ns" [expr {100 * $use}] $name $port $figure $budget]
} else {
    puts "budget: no port is timed"
    fail
}

# ----------------------------------------------------------------------------
# Skew at port registers
# ----------------------------------------------------------------------------
# Every register on a path across a partition port, on either side, and
# every top register on a path from or to a top port, against the mean
# arrival at the registers of its own level and clock. Without a top tree
# the top's registers can't be judged, and the partitions are measured on
# propagated clocks from their clock pins, each driven with no net delay and
# a slew of 0.15 ns, the kit's clock slew limit.
set skew_pct   $::env(SKEW_PCT)
set skew_floor $::env(SKEW_NS)
set skew_limit [expr {max($skew_pct / 100.0 * $period, $skew_floor)}]

proc register_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_sequential] ne "1" && [get_property $cell ref_name] ni $::sram_masters} {
            continue
        }
        # A clock gate is no port register: its enable has a gating check
        # against its own, earlier clock.
        if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ *CLK"] {
            if {[get_property $clock_pin direction] eq "input"} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return $found
}

set port_registers [dict create]
foreach instance $partitions {
    set name [get_full_name $instance]
    foreach pin [get_pins $name/*] {
        if {[dict exists $untimed_ports [get_full_name $pin]] || [get_property $pin lib_pin_name] eq $main_clock} {
            continue
        }
        set ends   [get_fanout -from $pin -endpoints_only]
        set starts [get_fanin -to $pin -startpoints_only]
        set port_registers [dict merge $port_registers [register_pins [concat $ends $starts]]]
    }
}
set top_ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $top_ports {
    set found [register_pins [concat [get_fanout -from $port -endpoints_only] [get_fanin -to $port -startpoints_only]]]
    dict for {label pin} $found {
        if {[level_of $label] eq "top"} {
            dict set port_registers $label $pin
        }
    }
}

if {!$top_tree} {
    set_propagated_clock [all_clocks]
    foreach instance $partitions {
        set name [get_full_name $instance]
        set roots [get_pins -of_objects [get_nets $name/$main_clock] -filter "direction == input"]
        set source [get_property [get_clocks $main_clock] sources]
        set_assigned_delay -net -from $source -to $roots 0.0
        set_assigned_transition 0.15 $roots
    }
    set registers [dict create]
    foreach pin [all_registers -rise_clock [get_clocks $main_clock] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set level [level_of [get_full_name $pin]]
        if {$level eq "top" || [get_property $cell ref_name] in $sram_masters
            || [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]]} {
            continue
        }
        dict lappend registers $level $main_clock [clock_arrival $pin $main_clock]
    }
}

foreach level [dict keys $registers] {
    set values {}
    foreach {clock_name arrival} [dict get $registers $level] {
        if {$clock_name eq $main_clock} {
            lappend values $arrival
        }
    }
    set values [lsort -real $values]
    puts [format "clock: %-9s %d registers on %s, arrival %.3f to %.3f, mean %.3f" \
        $level [llength $values] $main_clock [lindex $values 0] [lindex $values end] [mean $values]]
}

set skew_worst ""
set skew_count 0
set skew_over 0
set skew_unjudged 0
dict for {label pin} $port_registers {
    set level [level_of $label]
    if {$level eq "top" && !$top_tree} {
        incr skew_unjudged
        continue
    }
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set arrival [clock_arrival $pin $clock_name]
        set mean [level_mean $level $clock_name]
        if {$arrival eq "" || $mean eq ""} {
            continue
        }
        set limit [expr {max($skew_pct / 100.0 * [get_property $clock period], $skew_floor)}]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            set limit [expr {max($::env(SKEW_MACRO_PCT) / 100.0 * [get_property $clock period], $::env(SKEW_MACRO_NS))}]
        }
        set offset [expr {$arrival - $mean}]
        incr skew_count
        if {abs($offset) > $limit} {
            incr skew_over
            if {$skew_over <= 10} {
                puts [format "skew: over %7.3f of %5.3f at %s (%s)" $offset $limit $label $clock_name]
            }
        }
        if {$skew_worst eq "" || abs($offset) > abs([lindex $skew_worst 0])} {
            set skew_worst [list $offset $label $level $limit]
        }
    }
}
if {$skew_worst eq ""} {
    puts "skew: no register on a port path has a clock arrival"
    set skew_status FAIL
} else {
    lassign $skew_worst offset label level limit
    puts [format "skew: %d register clock pins on port paths, worst %.3f ns from the mean of %s at %s, limit %.3f ns, %d over" \
        $skew_count $offset $level $label $limit $skew_over]
    set skew_status [expr {$skew_over ? "FAIL" : "PASS"}]
}
if {$skew_unjudged} {
    puts "skew: $skew_unjudged top registers on port paths not judged, the top has no clock tree"
    set skew_status FAIL
}
puts "skew: $skew_status"

puts "flat: $status"
