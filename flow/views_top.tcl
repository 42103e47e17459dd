# ============================================================================
# views_top.tcl : abstract and timing view of the routed top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

# One corner a session, as for the partition
set corner    $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_stage 7_droute
read_libraries $corner

# The chip's drivers are unknown here, so the model is written without the
# constraints' driving cells.
set ::fsp_no_drivers   1
set ::clock_tree_built 1
read_constraints
set_layout_rules
extract_corners $layout_dir/8_views_${corner}_nominal.spef \
    [dict create $corner $layout_dir/8_views_$corner.spef] 1

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# Abstract
# Every layer up to TopMetal1 is closed over the die, and the supply pins
# stand on TopMetal2.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
