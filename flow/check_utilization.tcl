# ============================================================================
# check_utilization.tcl : partition utilization against its target band
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set minimum      $::env(UTIL_MIN)
set maximum      $::env(UTIL_MAX)

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/*.lef] {
    read_lef $lef
}

# Standard cells and macros over the core; fill and decap cells are left
# out, so that the routed figure compares with the placed one.
proc utilization {def} {
    read_def $def
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    list $core_area $cell_area $macro_area [expr {($cell_area + $macro_area) / $core_area}]
}

lassign [utilization $::env(UTIL_DEF)] core cells macros share
puts [format "utilization: %-7s %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) from %s" \
    $::env(UTIL_STAGE) [expr {100 * $share}] $cells $macros $core $::env(UTIL_DEF)]

# Only the placed figure is judged; the routed one is for information
if {$::env(UTIL_STAGE) eq "placed"} {
    set verdict [expr {$share >= $minimum && $share <= $maximum ? "PASS" : "FAIL"}]
    puts [format "utilization: band %.0f%% to %.0f%%, %s" [expr {100 * $minimum}] [expr {100 * $maximum}] $verdict]
}
