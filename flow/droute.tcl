# ============================================================================
# droute.tcl : fill cells, detailed routing and hold repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 6_groute
read_guides $layout_dir/6_groute.guide
read_corner_libraries
set ::fsp_scan_free    1
set ::clock_tree_built 1
read_constraints
set_layout_rules

# Fill cells
# Decap cells are left out, because they break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $max_signal_layer \
    -output_drc           $layout_dir/7_droute_drc.rpt \
    -verbose              1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The global-route estimates read hold into the SRAMs about 0.05 ns better
# than the extracted wires, which left 0.047 ns at the fast corner, one net's
# capacitance 4% over its driver's limit and, at the top, the AXI4 ready
# inputs 0.14 ns short of setup. All are repaired once more on the extracted
# wires, and the changed nets are routed again around the standing wires.
set hold_margin 0.1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/7_droute_first.spef
foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/7_droute_first.spef
}
report_corner_figures routed_first

remove_fillers
global_route -start_incremental
repair_design -cap_margin $repair_margin -slew_margin $repair_margin
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $max_signal_layer \
    -output_drc           $layout_dir/7_droute_drc.rpt \
    -verbose              1

global_connect

# ----------------------------------------------------------------------------
# Checks on the routed wires
# ----------------------------------------------------------------------------
# The rule check runs afresh on the whole layout, fixed wires and fill
# included, so the count does not rest on the router's own last pass.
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

write_stage 7_droute
