# ============================================================================
# geometry.tcl : area of overlapping boxes
# ============================================================================

# Area covered by a list of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left  [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 <= $top} {
                continue
            }
            set covered [expr {$covered + $y1 - max($y0, $top)}]
            set top $y1
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}
