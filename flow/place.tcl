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

# Where the level keeps them, each port buffer goes near its pin, and the
# port's own net is kept as it is, so that repair buffers its inner net and
# leaves the wire to the pin short. An input's buffer takes the free row
# site nearest its pin, found from the rows and placement blockages, since a
# buffer left on a partition for legalization went wherever rows had room,
# up to 1,400 um of wire from its pin, where the external driver drives the
# whole wire. The inputs take their sites in order of their worst setup
# slack at placement, so the few free sites near the north pins, above the
# channel between the partitions, go to the tightest paths.
if {$keep_port_buffers} {
    set block [ord::get_db_block]

    # Free stretches of each row
    set stretches {}
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set free  [list [list [$box xMin] [$box xMax]]]
        foreach blockage [$block getBlockages] {
            set cut [$blockage getBBox]
            if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
                continue
            }
            set kept {}
            foreach stretch $free {
                lassign $stretch x0 x1
                if {[$cut xMax] <= $x0 || [$cut xMin] >= $x1} {
                    lappend kept $stretch
                    continue
                }
                if {[$cut xMin] > $x0} { lappend kept [list $x0 [$cut xMin]] }
                if {[$cut xMax] < $x1} { lappend kept [list [$cut xMax] $x1] }
            }
            set free $kept
        }
        foreach stretch $free {
            lappend stretches [list [$box yMin] {*}$stretch [$row getSpacing] [$box xMin]]
        }
    }

    # Port buffers, inputs by worst slack
    estimate_parasitics -placement
    set core       [$block getCoreArea]
    set north_edge [expr {[$core yMax] - round([expr {[info exists north_pin_keepout] ? $north_pin_keepout : 0.0}] * [$block getDbUnitsPerMicron])}]
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getNet] eq "NULL"} {
            continue
        }
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1 || ![string match sg13g2_buf* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            continue
        }
        set buffer [[lindex $iterms 0] getInst]
        set_dont_touch [get_nets [[$bterm getNet] getName]]
        if {[info exists port_handshake_inputs] && [$bterm getName] in $port_handshake_inputs} {
            $buffer swapMaster [[ord::get_db] findMaster $port_handshake_cell]
        }

        # An output's buffer goes under its pin, and legalization puts it
        # beside the port register that placement has drawn there.
        if {[$bterm getIoType] ne "INPUT"} {
            set box [$bterm getBBox]
            set master [$buffer getMaster]
            set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
            set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
            set y [expr {max([$core yMin], min(([$box yMin] + [$box yMax]) / 2, $north_edge) - [$master getHeight])}]
            $buffer setLocation $x $y
            continue
        }
        set paths  [find_timing_paths -through [get_ports [$bterm getName]] -path_delay max]
        set slack  [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1.0}]
        lappend ports [list $slack $bterm $buffer]
    }

    set placed 0
    set moved  0.0
    set firm   {}
    foreach entry [lsort -real -index 0 $ports] {
        lassign $entry slack bterm buffer
        set master [$buffer getMaster]
        set width  [$master getWidth]
        set box    [$bterm getBBox]
        set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]
        set best   {}
        set index  0
        foreach stretch $stretches {
            lassign $stretch y x0 x1 site origin
            if {$x1 - $x0 >= $width} {
                set x [expr {max($x0, min($pin_x - $width / 2, $x1 - $width))}]
                set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
                if {$x + $width <= $x1} {
                    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $index $x $y]
                    }
                }
            }
            incr index
        }
        if {$best eq ""} {
            error "place: no free row site for the buffer of [$bterm getName]"
        }
        lassign $best distance index x y

        # The stretch loses the buffer's sites
        lassign [lindex $stretches $index] y x0 x1 site origin
        set pieces {}
        if {$x > $x0} { lappend pieces [list $y $x0 $x $site $origin] }
        if {$x + $width < $x1} { lappend pieces [list $y [expr {$x + $width}] $x1 $site $origin] }
        set stretches [lreplace $stretches $index $index {*}$pieces]

        if {$placed < 8} {
            puts [format "place: %-16s slack %6.3f ns, buffer %.0f um from its pin" [$bterm getName] \
                $slack [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        lappend firm $buffer
        set moved [expr {$moved + $distance}]
        incr placed
    }
    puts [format "place: %d input buffers at the free sites nearest their pins, %.0f um of wire to them" \
        $placed [expr {$moved / [$block getDbUnitsPerMicron]}]]
    detailed_placement

    # Firm while the outputs' buffers were legalized
    foreach buffer $firm {
        $buffer setPlacementStatus PLACED
    }
}

# Output buffers beside their port registers
# Where the level names the ports, each output buffer goes beside the
# register that drives it, with any buffers that placement put between
# them. The W channel's registers take their next value from the W ready
# input, so each path from the ready pin to a data pin runs through one of
# them. Left beside its pin, a buffer was reached over up to 180 um of wire
# from the register's own weak output, which cost the data outputs up to
# 0.8 ns.
if {[info exists port_buffers_at_registers]} {
    set block [ord::get_db_block]
    set moved 0
    foreach port [get_ports $port_buffers_at_registers] {
        set bterm [$block findBTerm [get_name $port]]
        set chain [list [[lindex [[$bterm getNet] getITerms] 0] getInst]]
        set driver {}
        while {1} {
            set driver {}
            foreach iterm [[[[lindex $chain end] findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
                break
            }
            lappend chain $driver
        }
        if {$driver eq "" || ![string match sg13g2_sdf* [[$driver getMaster] getName]]} {
            continue
        }

        lassign [$driver getLocation] x y
        set x [expr {$x + [[$driver getMaster] getWidth]}]
        foreach inst [lreverse $chain] {
            $inst setLocation $x $y
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        incr moved
    }
    puts "place: $moved output buffers beside their port registers"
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
