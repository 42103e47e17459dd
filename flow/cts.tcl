# ============================================================================
# cts.tcl : clock tree, timing repair at both corners
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 4_placed
read_corner_libraries

# The scan enable stays free in the layout flow, so that repair also fixes
# hold on the shift paths.
set ::fsp_scan_free 1
read_constraints
set_layout_rules
estimate_parasitics -placement
report_corner_figures placed

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The SRAMs are taken off the clock before the tree is built and hung on
# the register tree after it, so that their arrival is set against their
# registers' rather than balanced as sinks of their own.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
                lappend pins [list $iterm [$iterm getNet]]
            }
        }
    }
    return $pins
}

set sram_clocks [sram_clock_pins]
foreach pair $sram_clocks {
    [lindex $pair 0] disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the clock"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take 8 sinks at most. The clock gates stay inside the tree, and their
# gated branches are balanced against the free ones.
# Leaf clusters hang on buf_2, which took the partition's tree from 9.2 to
# 7.7 mW on the bench's workload with clock-pin slew at 99 ps of the 150-ps
# limit; buf_1 leaves reached 131 ps for 0.6 mW more. buf_1 stays out of
# the tree, because chains of it only added delay on the long ways across
# the partition.
set cluster_size 8
set tree_cells   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

set tree_options {}
if {!$cts_timing_driven} {
    lappend tree_options -no_timing
}
clock_tree_synthesis \
    -sink_clustering_size $cluster_size \
    -buf_list             $tree_cells \
    -sink_clustering_buffer sg13g2_buf_2 \
    -root_buf             sg13g2_buf_16 \
    {*}$tree_options

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------
# An SRAM's read data arrives close to a whole period after its clock at the
# slow corner, so each SRAM is clocked sram_clock_advance ahead of the
# registers' mean arrival. It gets a buffer of its own beside its clock pin,
# fed from the tree net within sram_clock_reach whose arrival, with the
# buffer and the wire to it, lies nearest to that aim, and delay buffers
# beside the pin then bring an early arrival up to the aim. Its inputs give
# up the advance, and their setup is timed against the early clock like any
# other path. Without a reach, the top hung its SRAMs 0.8 to 1.2 mm from
# trunk nets, whose load made the registers' mean 0.86 ns later, and a
# branch of repeaters of its own from the clock pin reached the partition's
# far SRAMs only 0.03 ns ahead.
set sram_clock_cell   sg13g2_buf_8
set sram_delay_cell   sg13g2_buf_2
set sram_buffer_delay 0.17
set sram_wire_delay   0.5

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net feeding a tree net through buffers and inverters, with the number of
# inverters passed
proc tree_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set name [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf* $name] && ![string match sg13g2_inv* $name]} {
            break
        }
        if {[string match sg13g2_inv* $name]} {
            incr inversions
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    list $net $inversions
}

# Tree nets below one source net that drive register clock pins and keep
# the clock's sense, with the place of their driver
proc leaf_nets {source} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                    && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
                incr registers
            }
        }
        if {!$registers || $net eq $source} {
            continue
        }
        lassign [tree_source $net] root inversions
        if {$root ne $source || $inversions % 2 != 0} {
            continue
        }
        lappend leaves [list $net {*}[[[net_driver $net] getInst] getLocation]]
    }
    return $leaves
}

# Tree nets below one source net, driven by a buffer, that keep the clock's
# sense and have room for one more load, with the place and slow arrival of
# their driver
proc sram_clock_candidates {source} {
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [$net getITerms]] > $::cluster_size} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {![string match sg13g2_buf* [$master getName]] || [string match *_clock_buffer [[$driver getInst] getName]]} {
            continue
        }
        lassign [tree_source $net] root inversions
        if {$root ne $source || $inversions % 2 != 0} {
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lappend candidates [list $net {*}[iterm_center $driver] [get_property $pin arrival_max_rise]]
    }
    return $candidates
}

# The registers' mean arrival on the tree as built
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_cmd_units -time ns
set register_mean [mean_clock_arrival clk slow]
set sram_aim [expr {$register_mean - $sram_clock_advance}]
puts [format "cts: registers' mean clock arrival %.3f ns at the slow corner, SRAM clock aim %.3f ns" \
    $register_mean $sram_aim]

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set candidates_of [dict create]
set sram_pins {}
foreach pair $sram_clocks {
    lassign $pair iterm source
    if {![dict exists $candidates_of $source]} {
        dict set candidates_of $source [sram_clock_candidates $source]
    }
    set macro [$iterm getInst]
    lassign [iterm_center $iterm] pin_x pin_y

    # Beside the pin, on the side that faces the rows
    set macro_box [$macro getBBox]
    if {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set buffer_y [expr {double([$macro_box yMax]) / $dbu + 2.0}]
    } else {
        set buffer_y [expr {double([$macro_box yMin]) / $dbu - 6.0}]
    }
    set buffer_x [expr {double($pin_x) / $dbu}]

    # Nearest to the aim within reach once the delay buffers are added
    set ranked {}
    foreach candidate [dict get $candidates_of $source] {
        lassign $candidate net x y arrival
        set distance [expr {abs($x / double($dbu) - $buffer_x) + abs($y / double($dbu) - $buffer_y)}]
        if {$distance > $sram_clock_reach} {
            continue
        }
        set estimate [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * $distance / 1000.0}]
        set trimmed [expr {$estimate + min(max($sram_aim - $estimate, 0.0), $sram_clock_trim)}]
        lappend ranked [list [expr {abs($trimmed - $sram_aim)}] $net $estimate $distance]
    }
    if {$ranked eq {}} {
        error "cts: no tree net within $sram_clock_reach um has room for the clock of [$macro getName]"
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss parent estimate distance
    $iterm connect $parent

    set name [string map {. _} [$macro getName]]_[[$iterm getMTerm] getName]
    set pin_name [$macro getName]/[[$iterm getMTerm] getName]
    set buffer [insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins $pin_name] \
        -location [list $buffer_x $buffer_y] -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
    set_dont_touch [get_cells [$buffer getName]]
    lappend sram_pins [list $pin_name $name $buffer_x $buffer_y]
    puts [format "cts: %s clocked from %s %.1f um away, estimated %.3f ns" $pin_name [$parent getName] \
        $distance $estimate]
}
detailed_placement
estimate_parasitics -placement

# Delay beside each pin up to the aim
foreach entry $sram_pins {
    lassign $entry pin_name name buffer_x buffer_y
    set added 0
    while {[get_property [get_pins $pin_name] arrival_max_rise] < $sram_aim - $sram_clock_step / 2
            && $added < $sram_clock_trim / $sram_clock_step} {
        set buffer [insert_buffer -buffer_cell $sram_delay_cell -load_pins [get_pins $pin_name] \
            -location [list $buffer_x $buffer_y] -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_$added]
        set_dont_touch [get_cells [$buffer getName]]
        incr added
        detailed_placement
        estimate_parasitics -placement
    }
    set_dont_touch [get_nets -of_objects [get_pins $pin_name]]
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    puts [format "cts: %s clock at %.3f ns after %d delay buffers, %.3f ns ahead of the registers' mean (aim %.3f)" \
        $pin_name $arrival $added [expr {$register_mean - $arrival}] $sram_clock_advance]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
# The tree drives each partition's clk pin ahead of the top's registers by
# the latest register arrival of the partition's view, but the budgets count
# from its mean arrival, which lies earlier. Buffers beside the pin delay it
# until the partition's mean register arrival meets the top registers' mean
# at the slow corner.
if {[info exists block_insertion]} {
    set_cmd_units -time ns
    estimate_parasitics -placement
    set top_arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
            continue
        }
        lappend top_arrivals [get_property $pin arrival_max_rise]
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
    puts [format "cts: top registers' mean clock arrival %.3f ns at the slow corner" $top_mean]

    foreach inst [get_cells -filter "ref_name == [lindex $block_masters 0]"] {
        set name [get_full_name $inst]
        set target [expr {$top_mean - $block_insertion}]
        set added 0
        while {[get_property [get_pins $name/clk] arrival_max_rise] < $target - $block_step / 2 && $added < 16} {
            set location [[[ord::get_db_block] findInst $name] getLocation]
            set pin_box [[[[ord::get_db_block] findInst $name] findITerm clk] getBBox]
            insert_buffer -buffer_cell $block_delay_cell -load_pins [get_pins $name/clk] \
                -location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]] \
                -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_$added
            incr added
            estimate_parasitics -placement
        }
        puts [format "cts: %s clk pin at %.3f ns after %d delay buffers, aim %.3f ns" $name \
            [get_property [get_pins $name/clk] arrival_max_rise] $added $target]
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------
# Where the level names them, port registers whose input path is the long
# one of the two are clocked port_register_lag after the registers' mean,
# both taken at the late arrival. A register whose tree arrival is earlier
# gets a delay buffer beside its clock pin. The W channel's registers met 0.035 ns from the W ready pin with
# 0.277 ns to spare toward their data pins, and the tree's own choice moved
# them between 0.07 and 0.22 ns after the mean from one layout to the next.
proc pin_arrival {pin} {
    get_property $pin arrival_max_rise
}

if {[info exists late_port_registers]} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in [concat $sram_masters $block_masters]
            || [llength [get_pins -quiet -of_objects $cell -filter "name == GCLK"]]} {
            continue
        }
        lappend arrivals [pin_arrival $pin]
    }
    set late_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set late_aim  [expr {$late_mean + $port_register_lag}]
    set delayed 0
    foreach pin [get_pins -of_objects [get_cells $late_port_registers] -filter "name == CLK"] {
        if {[pin_arrival $pin] >= $late_aim - $port_register_step / 2} {
            continue
        }
        set name  [string map {. _ [ _ ] _ $ _} [get_full_name [get_cells -of_objects $pin]]]
        set box   [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
        insert_buffer -buffer_cell $port_register_delay_cell -load_pins $pin \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name ${name}_clock_delay -net_name ${name}_clock
        incr delayed
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells $late_port_registers] -filter "name == CLK"] {
        lappend arrivals [expr {[pin_arrival $pin] - $late_mean}]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "cts: %d late port registers, %d delayed, %.3f to %.3f ns after the mean (aim %.3f)" \
        [llength $arrivals] $delayed [lindex $arrivals 0] [lindex $arrivals end] $port_register_lag]
}

# ----------------------------------------------------------------------------
# Far sinks of a leaf
# ----------------------------------------------------------------------------
# A cluster can take a few registers from the far side of an SRAM row. Their
# wire then runs round the row through a channel, and the first routed tree
# gave two of them 0.53 ns of slew against sign-off's 0.15 ns. Registers far
# from their leaf buffer get a buffer of their own beside them. Clock gates
# are left out, because the delay of such a buffer would shift their whole
# branch.
set far_sink_distance 200.0
set far_sink_cell     sg13g2_buf_4

set far_groups 0
foreach net [[ord::get_db_block] getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
        continue
    }
    lassign [iterm_center $driver] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm GCLK] ne "NULL"} {
            continue
        }
        lassign [iterm_center $iterm] x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) > $far_sink_distance} {
            lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$far eq {}} {
        continue
    }
    set count [llength $far]
    set name  [$net getName]_far
    insert_buffer -buffer_cell $far_sink_cell -load_pins $far \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
        -buffer_name ${name}_buffer -net_name $name
    incr far_groups
    puts [format "cts: %d sinks of %s far from its buffer get their own" $count [$net getName]]
}
puts "cts: $far_groups far sink buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corner_figures tree

repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement

# Hold into the SRAMs keeps 0.1 ns in hand, the registers' 0.03 ns
set hold_margin 0.03
set_sram_hold_margin $hold_margin
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
puts "cts: [remove_unloaded_buffers] buffers that drive nothing removed"
detailed_placement

# ----------------------------------------------------------------------------
# Spare cells topped up on the placement that routing starts from
# ----------------------------------------------------------------------------
set spare_phase late
source $flow_dir/spares.tcl
check_placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_figures cts

set scan_enable_net [[[ord::get_db_block] findBTerm $scan_enable] getNet]
puts "cts: $scan_enable drives [expr {[llength [$scan_enable_net getITerms]]}] pins"
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_cts

set report $layout_dir/5_cts_timing.rpt
report_design_area                                                           >  $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end  >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end  >> $report
report_design_area

write_stage 5_cts
write_sdc $layout_dir/5_cts.sdc
