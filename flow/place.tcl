# ============================================================================
# place.tcl : global placement, scan chains, detailed placement, timing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 3_grid
read_libraries slow
read_constraints
set_layout_rules

# Reset synchronizer
# Where the level names one, its flops go beside each other at the middle of
# the partition pins that it drives, held there through every later stage.
if {[info exists reset_sync_cells]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set sum_x 0
    set sum_y 0
    set pins  0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $block_masters} {
            set box [[$inst findITerm $reset_sync_pin] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr pins
        }
    }
    set target_x [expr {$sum_x / $pins}]
    set target_y [expr {$sum_y / $pins}]
    set row [lindex [lsort -command {apply {{a b} {
        expr {abs([lindex [$a getOrigin] 1] - $::target_y) - abs([lindex [$b getOrigin] 1] - $::target_y)}
    }}} [$block getRows]] 0]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set x [expr {$row_x + ($target_x - $row_x) / $site * $site}]
    foreach pattern $reset_sync_cells {
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            puts [format "place: %s held at (%.2f, %.2f), the middle of %d %s pins" [$inst getName] \
                [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] $pins $reset_sync_pin]
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }

    # Its output net also resets every top register. Buffered as one net, it
    # reached a partition's pin at the end of a chain that wandered 1.2 mm
    # along the band (3.53 ns of the 2.5-ns budget), so the net is split
    # here into a branch for the partition pins and one for the rest, each
    # from a buffer of its own beside the synchronizer, and repair buffers
    # each branch alone.
    set reset_nets {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == [lindex $block_masters 0]"] -filter "name == $reset_sync_pin"] {
        lappend reset_nets [get_full_name [get_nets -of_objects $pin]]
    }
    set reset_net [get_nets [lsort -unique $reset_nets]]
    if {[llength [lsort -unique $reset_nets]] != 1} {
        error "place: the partitions' $reset_sync_pin pins are not on one net"
    }
    set block_pins {}
    set other_pins {}
    foreach pin [get_pins -of_objects $reset_net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
            lappend block_pins $pin
        } else {
            lappend other_pins $pin
        }
    }
    foreach {branch pins} [list partitions $block_pins top $other_pins] {
        set buffer [insert_buffer -buffer_cell $reset_branch_cell -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}]] \
            -buffer_name reset_${branch}_buffer -net_name reset_$branch]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x $row_y
        $buffer setPlacementStatus FIRM
        set_dont_touch [get_cells [$buffer getName]]
        set x [expr {$x + [[$buffer getMaster] getWidth]}]
        puts "place: reset branch $branch, [llength $pins] pins, from [$buffer getName]"
    }
    set_dont_touch $reset_net
}

# Keep-out under the north pins
# The top's rows along the north edge take no cells, so that the wires from
# its 392 pins have room to turn along the edge.
if {[info exists north_pin_keepout]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set depth [expr {round($north_pin_keepout * $dbu)}]
    odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]
    puts [format "place: no cells within %.2f um of the core's north edge" $north_pin_keepout]
}

# Global placement
if {$timing_driven} {
    global_placement -timing_driven -density $place_density
} else {
    global_placement -density $place_density
}

# Scan chains
source $flow_dir/scan_stitch.tcl

# Port buffers
# Every port that switches gets a buffer of its own, so that the level's
# timing and the budgets do not rest on the wire beyond the pin.
buffer_ports -inputs -buffer_cell $port_input_cell
buffer_ports -outputs -buffer_cell $port_output_cell

# Where the level keeps them, each port buffer goes beside its pin, inside
# the core and below any keep-out, and the port's own net is kept as it is,
# so that repair buffers its inner net and leaves the wire to the pin short.
if {$keep_port_buffers} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set top   [expr {[$core yMax] - round([expr {[info exists north_pin_keepout] ? $north_pin_keepout : 0.0}] * $dbu)}]
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL"} {
            continue
        }
        set buffers {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] != 1 || [llength [[$bterm getNet] getITerms]] != 1} {
            continue
        }
        set buffer [lindex $buffers 0]
        set master [$buffer getMaster]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($y, $top - [$master getHeight]))}]
        $buffer setLocation $x $y
        set_dont_touch [get_nets [[$bterm getNet] getName]]
        incr placed
    }
    puts "place: $placed port buffers beside their pins"
    detailed_placement
}

# Later repair at the top took four port buffers out again, so there each
# is kept. In the partition, kept buffers stopped hold repair at its inputs.
foreach port [expr {$keep_port_buffers ? [concat [all_inputs -no_clocks] [all_outputs]] : {}}] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_buf* [get_property $cell ref_name]]} {
            set_dont_touch $cell
        }
    }
}

# Buffer trees and legal sites
# repair_design builds the trees of scan_en, the resets and other wide nets.
estimate_parasitics -placement
repair_design
detailed_placement

# Spare cells
# They go in once the registers have their legal places, ahead of setup
# repair, which then sees the cells that they push aside. The clock tree
# stage measures the reach again and adds clusters where it is missed.
source $flow_dir/spares.tcl
detailed_placement

# Setup repair at the slow corner, with ideal clocks
if {$place_repair_timing} {
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap
    detailed_placement
}

check_placement

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set report $layout_dir/4_placed_timing.rpt
report_design_area                                                  >  $report
report_wns -digits 3                                                >> $report
report_worst_slack -max -digits 3                                   >> $report
report_worst_slack -min -digits 3                                   >> $report
report_tns -digits 3                                                >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full \
    -fields {capacitance slew fanout} -digits 3                     >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 5  -format end      >> $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_design_area

write_stage 4_placed
write_sdc $layout_dir/4_placed.sdc
