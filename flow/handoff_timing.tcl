# ============================================================================
# handoff_timing.tcl : timing from the hand-off files alone
# ============================================================================

set handoff_dir  $::env(HANDOFF_DIR)
set level        $::env(LEVEL)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set mode         $::env(MODE)
set corner       $::env(CORNER)
set sdc          $::env(HANDOFF_SDC)
set reference    $::env(REFERENCE)
set tolerance    $::env(TOLERANCE)

set_thread_count $::env(THREADS)

set top_level       esposende_fsp
set partition_level fsp_engine

# ----------------------------------------------------------------------------
# Kit libraries, netlists and parasitics
# ----------------------------------------------------------------------------
set cell_lib [dict get {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform_dir/lib/$cell_lib
foreach sram {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
} {
    read_liberty $sram_dir/lib/${sram}_$sram_corner.lib
}
# The top is timed flat, with the partition's parasitics once for each
# instance.
if {$level eq $top_level} {
    read_verilog $handoff_dir/$top_level.v
    read_verilog $handoff_dir/$partition_level.v
    link_design $top_level
    read_spef $handoff_dir/${top_level}_$corner.spef
    set partitions [get_cells -filter "ref_name == $partition_level" *]
    if {![llength $partitions]} {
        error "no instance of $partition_level in $top_level"
    }
    foreach instance $partitions {
        read_spef -path [get_full_name $instance] $handoff_dir/${partition_level}_$corner.spef
    }
} else {
    read_verilog $handoff_dir/$level.v
    link_design $level
    read_spef $handoff_dir/${level}_$corner.spef
    set partitions {}
}

read_sdc $sdc
puts "handoff: $level mode $mode corner $corner, [llength $partitions] partitions, constraints $sdc, reference $reference"

# ----------------------------------------------------------------------------
# Worst slack by path group
# ----------------------------------------------------------------------------
set slacks {}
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
            dict set slacks "$check $group" $slack
        }
    }
}

# ----------------------------------------------------------------------------
# Against the reference
# ----------------------------------------------------------------------------
# The reference, a flat timing log of the same mode and corner or the
# figures of the session that wrote the constraints, gives one worst slack
# for each check and path group. Each must be met here within the
# tolerance, and no group may be missing on either side.
set file [open $reference]
set expected {}
foreach line [split [read $file] \n] {
    if {[regexp {^slack: (setup|hold)\s+(.+?)\s+worst\s+(-?[0-9.]+)(?:\s|$)} $line -> check group slack]} {
        dict set expected "$check $group" $slack
    }
}
close $file
if {![dict size $expected]} {
    error "no slack lines in $reference"
}

set status PASS
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $slacks]]] {
    lassign [list - -] here there
    if {[dict exists $slacks $key]} {
        set here [dict get $slacks $key]
    }
    if {[dict exists $expected $key]} {
        set there [dict get $expected $key]
    }
    if {$here eq "-" || $there eq "-"} {
        set verdict FAIL
        set difference "  -   "
    } else {
        set difference [format "%+6.3f" [expr {$here - $there}]]
        set verdict [expr {abs($here - $there) <= $tolerance + 1e-9 ? "PASS" : "FAIL"}]
    }
    if {$verdict eq "FAIL"} {
        set status FAIL
    }
    puts [format "handoff: %-5s %-12s hand-off %8s reference %8s difference %s  %s" \
        [lindex $key 0] [lrange $key 1 end] $here $there $difference $verdict]
}
puts "handoff-timing: $status"
