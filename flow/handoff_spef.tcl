# ============================================================================
# handoff_spef.tcl : routed parasitics of one level at every corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)
file mkdir $work_dir

read_stage 7_droute
read_corner_libraries {slow typ fast}

set corner_files [dict create]
foreach corner {slow typ fast} {
    dict set corner_files $corner $handoff_dir/${level}_$corner.spef
}
extract_corners $work_dir/${level}_nominal.spef $corner_files
puts "handoff: $level parasitics at [join [dict keys $corner_files] {, }]"
