# ============================================================================
# groute.tcl : global routing, antenna repair, repair on routed wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 5_cts
read_corner_libraries
set ::fsp_scan_free    1
set ::clock_tree_built 1
read_constraints
set_layout_rules

# ----------------------------------------------------------------------------
# Input port diodes
# ----------------------------------------------------------------------------
# The partition's abstract carries no antenna values, so a long top wire on
# an input pin would break the rule unseen. Each input gets a diode beside
# its pin, inside the partition.
set diode_cell sg13g2_antennanp

proc add_port_diodes {cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$bterm getBBox]
        set name [string map {[ _ ] _} [$bterm getName]]
        set diode [odb::dbInst_create $block $master port_diode_$name]
        $diode setLocation [$box xMin] [expr {[$box yMin] - 8000}]
        $diode setPlacementStatus PLACED
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        incr added
    }
    return $added
}

puts "groute: [add_port_diodes $diode_cell] input port diodes"

# Partition diodes
# Nor does the partition's abstract tell the top of the gates behind its
# inputs or of the drivers of its outputs. Each partition input gets a diode
# beside its pin, outside the partition, and each top gate that a partition
# output drives gets one beside it.
proc add_block_diodes {cell} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set inst_box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                if {abs([$box yMax] - [$inst_box yMax]) < abs([$box yMin] - [$inst_box yMin])} {
                    set y [expr {[$inst_box yMax] + 4000}]
                } else {
                    set y [expr {[$inst_box yMin] - 8000}]
                }
                regsub -all {[^A-Za-z0-9_]} [$inst getName]_[[$iterm getMTerm] getName] _ name
                set diode [odb::dbInst_create $block $master block_diode_$name]
                $diode setLocation [$box xMin] $y
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                incr added
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} {
                        continue
                    }
                    set gate [$load getInst]
                    regsub -all {[^A-Za-z0-9_]} [$gate getName]_[[$load getMTerm] getName] _ name
                    set diode [odb::dbInst_create $block $master gate_diode_$name]
                    $diode setLocation {*}[$gate getLocation]
                    $diode setPlacementStatus PLACED
                    [$diode findITerm A] connect $net
                    incr added
                }
            }
        }
    }
    return $added
}

puts "groute: [add_block_diodes $diode_cell] partition diodes"
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The level's settings keep Metal2 light, because crowding it slows
# detailed routing most.
foreach {layers adjustment} $groute_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -congestion_report_file $layout_dir/6_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_figures groute

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set hold_margin 0.03
set_sram_hold_margin $hold_margin
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Partition output chains
# A partition output's path on to the top's register counts against its
# port budget, which the top's own timing does not see. Slew repair strung
# single-drive buffers along such wires (3.5 ns of a 3.3-ns budget on one
# write-data bit), so every small buffer on a chain that a partition output
# drives is made a strong one.
proc upsize_block_output_chains {blocks strong} {
    set resized 0
    foreach inst [get_cells -quiet -filter "ref_name == [lindex $blocks 0]"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set nets [get_nets -quiet -of_objects $pin]
            while {[llength $nets]} {
                set next {}
                foreach net $nets {
                    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                        set cell [get_cells -of_objects $load]
                        set master [get_property $cell ref_name]
                        if {![string match sg13g2_buf_* $master] || [get_property $cell is_hierarchical]} {
                            continue
                        }
                        if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
                            replace_cell $cell $strong
                            incr resized
                        }
                        lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                    }
                }
                set nets $next
            }
        }
    }
    return $resized
}

# Partition input chains
# Likewise a path from the top to a partition input counts against that
# input's budget. Repair strung weak buffers and inverter pairs on the scan
# inputs' way from the top's ports across the band: without this step
# u_engine2's scan_in[0] took 5.038 ns of its 5.0-ns budget in func mode at
# the slow corner, and with it the worst scan input took 4.728 ns. Every
# small buffer on a chain that ends at a partition input is made a strong
# one; the kept port buffers stay as they are.
proc upsize_block_input_chains {blocks strong} {
    set resized 0
    set seen [dict create]
    foreach inst [get_cells -quiet -filter "ref_name == [lindex $blocks 0]"] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            set net [get_nets -quiet -of_objects $pin]
            while {[llength $net]} {
                set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {[llength $drivers] != 1} {
                    break
                }
                set cell [get_cells -of_objects $drivers]
                set master [get_property $cell ref_name]
                if {![string match sg13g2_buf_* $master] || [dict exists $seen [get_full_name $cell]]} {
                    break
                }
                dict set seen [get_full_name $cell] 1
                set held [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]
                if {!$held && $master in {sg13g2_buf_1 sg13g2_buf_2}} {
                    replace_cell $cell $strong
                    incr resized
                }
                set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
            }
        }
    }
    return $resized
}

if {[info exists block_masters]} {
    puts "groute: [upsize_block_output_chains $block_masters sg13g2_buf_4] buffers on partition output chains made strong"
    puts "groute: [upsize_block_input_chains $block_masters sg13g2_buf_4] buffers on partition input chains made strong"
}

repair_timing -hold -hold_margin $hold_margin
puts "groute: [remove_unloaded_buffers] buffers that drive nothing removed"
detailed_placement
check_placement

global_route -start_incremental
global_route -end_incremental -congestion_report_file $layout_dir/6_groute_congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $diode_cell -ratio_margin 10
detailed_placement
check_placement
global_connect
puts "groute: [check_antennas -report_file $layout_dir/6_groute_antenna.rpt] antenna violations left"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_figures groute_repaired
report_check_types -max_fanout -max_slew -max_capacitance -violators

set report $layout_dir/6_groute_timing.rpt
report_design_area                                                           >  $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format full \
    -fields {capacitance slew fanout} -digits 3                              >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -format end  >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end  >> $report
report_design_area

write_stage 6_groute
write_guides $layout_dir/6_groute.guide
write_sdc $layout_dir/6_groute.sdc
