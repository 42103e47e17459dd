# ============================================================================
# check_utilization.tcl : partition utilization against its target
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set stage        $::env(UTIL_STAGE)
set target       $::env(UTIL_TARGET)
set tolerance    $::env(UTIL_TOLERANCE)

source [file join [file dirname [info script]] geometry.tcl]

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_dir/lef/*.lef] {
    read_lef $lef
}
read_def $::env(UTIL_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um2 {value} {
    expr {double($value) / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------------
# Area open to standard cells
# ----------------------------------------------------------------------------
# The rows left after the SRAMs' halos are cut out, less the parts of them
# under hard placement blockages (the SRAMs' pin strips). Blockages that only
# cap the density leave the area open.
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set row_area     0.0
set blocked_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [$box xMin]
    set ry0 [$box yMin]
    set rx1 [$box xMax]
    set ry1 [$box yMax]
    set row_area [expr {$row_area + [um2 [expr {double($rx1 - $rx0) * ($ry1 - $ry0)}]]}]
    set inside {}
    foreach region $blocked {
        lassign $region bx0 by0 bx1 by1
        set x0 [expr {max($rx0, $bx0)}]
        set y0 [expr {max($ry0, $by0)}]
        set x1 [expr {min($rx1, $bx1)}]
        set y1 [expr {min($ry1, $by1)}]
        if {$x0 < $x1 && $y0 < $y1} {
            lappend inside [list $x0 $y0 $x1 $y1]
        }
    }
    if {$inside ne {}} {
        set blocked_area [expr {$blocked_area + [um2 [union_area $inside]]}]
    }
}
set open_area [expr {$row_area - $blocked_area}]
if {$open_area <= 0} {
    error "no area open to standard cells in $::env(UTIL_DEF)"
}

# ----------------------------------------------------------------------------
# Standard cells and SRAMs
# ----------------------------------------------------------------------------
# Fill cells are left out, so that the routed figure compares with the
# placed one.
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
        continue
    }
    set area [um2 [expr {double([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [um2 [expr {double([$core dx]) * [$core dy]}]]

set share       [expr {$cell_area / $open_area}]
set with_macros [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %-7s %.2f%% of the open area (%d cells %.0f um2 of %.0f um2), %.2f%% with the SRAMs counted (%.0f um2 of core %.0f um2) from %s" \
    $stage [expr {100 * $share}] $cells $cell_area $open_area [expr {100 * $with_macros}] \
    [expr {$cell_area + $macro_area}] $core_area $::env(UTIL_DEF)]

# Only the scan stage's figure is judged: its cells are the synthesized
# netlist with scan replacements, as the floorplan sizes the core. The placed
# and routed figures, which hold the buffers of repair and the clock tree,
# are for information.
if {$stage eq "scan"} {
    set verdict [expr {abs($share - $target) <= $tolerance ? "PASS" : "FAIL"}]
    puts [format "utilization: target %.0f%% +- %.0f point, %s" [expr {100 * $target}] [expr {100 * $tolerance}] $verdict]
}
