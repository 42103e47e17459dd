# ============================================================================
# route.tcl : fill cells and first detailed route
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
    -output_drc           $layout_dir/7_route_drc.rpt \
    -verbose              1

write_stage 7_route
