# ============================================================================
# spares.tcl : spare-cell clusters for metal-only changes
# ============================================================================

# Sourced twice. place.tcl sources it (phase early) after the scan chains
# are stitched, so no spare flop joins a chain, and after the first legal
# placement: the clusters go to their planned places, and their flops hang
# on the main clock and are balanced with the registers by the tree
# builder. cts.tcl sources it again (phase late) once the tree and its
# repair stand: the reach is measured on that placement, and clusters are
# added at the farthest register until every register lies within it, with
# their flops on the nearest leaf of the tree that has room. Every input is
# tied and every output left open.

if {![info exists spare_phase]} {
    set spare_phase early
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Registers and standard-cell area
# ----------------------------------------------------------------------------
set register_masters [dict values $scan_masters]
set registers {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[lsearch -exact $register_masters [$master getName]] >= 0} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

set cluster_area 0.0
foreach {master count} $spare_mix {
    set cluster_area [expr {$cluster_area + $count * [master_area [[ord::get_db] findMaster $master]]}]
}
set cluster_count [expr {int(ceil($spare_share * $cell_area / $cluster_area))}]
if {$spare_phase eq "early"} {
    puts [format "spares: %.0f um2 of cells, %.1f um2 a cluster, %d clusters for %.1f%%" \
        $cell_area $cluster_area $cluster_count [expr {100.0 * $spare_share}]]
}

# ----------------------------------------------------------------------------
# Cluster places
# ----------------------------------------------------------------------------
# A count of clusters is tried by placing them farthest first, from the
# register nearest the registers' centroid, and then moving each to the
# middle of the box of the registers nearest to it, snapped to the register
# closest to that middle, until the places settle. The count from the area
# share is raised until no register lies beyond the reach.
proc nearest_center {x y centers} {
    set best 0
    set best_distance inf
    set index 0
    foreach center $centers {
        set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
        incr index
    }
    list $best $best_distance
}

proc farthest_first {registers count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach register $registers {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
    }
    set first [lindex [nearest_center [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}] $registers] 0]
    set centers [list [lindex $registers $first]]
    set distances [lrepeat [llength $registers] inf]
    while {[llength $centers] < $count} {
        lassign [lindex $centers end] cx cy
        set farthest 0
        set farthest_distance -1
        set index 0
        foreach register $registers {
            lassign $register x y
            set distance [expr {min([lindex $distances $index], hypot($x - $cx, $y - $cy))}]
            lset distances $index $distance
            if {$distance > $farthest_distance} {
                set farthest_distance $distance
                set farthest $index
            }
            incr index
        }
        lappend centers [lindex $registers $farthest]
    }
    return $centers
}

# Returns the places of the pass whose farthest register lies nearest, and
# that distance
proc settle_centers {registers centers} {
    set best_radius inf
    for {set pass 0} {$pass < 12} {incr pass} {
        set groups [lrepeat [llength $centers] {}]
        set radius 0
        foreach register $registers {
            lassign [nearest_center {*}$register $centers] index distance
            lset groups $index [concat [lindex $groups $index] [list $register]]
            set radius [expr {max($radius, $distance)}]
        }
        if {$radius < $best_radius} {
            set best_radius $radius
            set best $centers
        }
        set moved {}
        foreach group $groups center $centers {
            if {$group eq {}} {
                lappend moved $center
                continue
            }
            set x_min inf
            set x_max -inf
            set y_min inf
            set y_max -inf
            foreach register $group {
                lassign $register x y
                set x_min [expr {min($x_min, $x)}]
                set x_max [expr {max($x_max, $x)}]
                set y_min [expr {min($y_min, $y)}]
                set y_max [expr {max($y_max, $y)}]
            }
            set index [lindex [nearest_center [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}] $group] 0]
            lappend moved [lindex $group $index]
        }
        if {$moved eq $centers} {
            break
        }
        set centers $moved
    }
    list $best $best_radius
}

set reach [expr {$spare_reach * $dbu}]

# ----------------------------------------------------------------------------
# Cells, ties and clock
# ----------------------------------------------------------------------------
set clock_net [[$block findBTerm $spare_clock] getNet]
set row_step  [expr {int($row_height * $dbu)}]
set tie_fanout 8

proc spare_tie {cluster kind} {
    global block spare_ties
    set key "$cluster,$kind"
    if {![info exists spare_ties($key)] || [lindex $spare_ties($key) 1] >= $::tie_fanout} {
        set number [expr {[info exists spare_ties($key)] ? [lindex $spare_ties($key) 2] + 1 : 0}]
        set master [expr {$kind eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set output [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
        set name [format "spare_%02d_tie%s_%d" $cluster $kind $number]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set net [odb::dbNet_create $block [format "spare_%02d_%s_%d" $cluster $kind $number]]
        [$inst findITerm $output] connect $net
        lassign $::spare_place x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set spare_ties($key) [list $net 0 $number]
    }
    lassign $spare_ties($key) net used number
    set spare_ties($key) [list $net [expr {$used + 1}] $number]
    return $net
}

# Clock net of a new spare flop: the main clock before the tree is built,
# and after it the nearest leaf of the tree, by its driver, that keeps the
# clock's sense and has room for one more load within the fanout limit.
proc spare_clock_net {x y} {
    global spare_phase clock_net spare_leaves
    if {$spare_phase eq "early"} {
        return $clock_net
    }
    set best NULL
    set best_distance inf
    foreach leaf $spare_leaves {
        lassign $leaf net leaf_x leaf_y
        if {[llength [$net getITerms]] > $::cluster_size} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    if {$best eq "NULL"} {
        error "spares: no leaf of the tree has room for a spare flop"
    }
    return $best
}

proc make_cluster {cluster cx cy} {
    global block site_width dbu row_step spare_mix spare_place spare_cells
    set x [expr {$cx - 10 * int($site_width * $dbu)}]
    set row 0
    foreach {master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        for {set copy 0} {$copy < $count} {incr copy} {
            set name [format "spare_%02d_%s_%d" $cluster [string map {sg13g2_ {}} $master_name] $copy]
            set inst [odb::dbInst_create $block $master $name]
            set y [expr {$cy + ($row % 4 - 2) * $row_step}]
            set spare_place [list $x $y]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr row
            if {$row % 4 == 0} {
                set x [expr {$x + [$master getWidth]}]
            }
            set register [expr {[$inst findITerm CLK] ne "NULL"}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "CLK"} {
                    $iterm connect [spare_clock_net $cx $cy]
                } elseif {$pin eq "RESET_B"} {
                    $iterm connect [spare_tie $cluster high]
                } else {
                    $iterm connect [spare_tie $cluster low]
                }
            }
            if {!$register} {
                $inst setDoNotTouch 1
            }
            incr spare_cells
        }
    }
}

# Farthest register from the middle of its nearest cluster (the mean of the
# cluster's gates and flip-flop, ties left out), as the spare check measures
# it, on the placement as it stands; with the number of clusters and the
# highest cluster number
proc legal_reach {} {
    global block register_masters
    set clusters [dict create]
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[regexp {^spare_(\d+)_(.*)$} [$inst getName] -> number rest]} {
            if {![string match tie* $rest]} {
                dict lappend clusters $number $place
            }
        } elseif {[lsearch -exact $register_masters [$master getName]] >= 0} {
            lappend registers $place
        }
    }
    set middles {}
    set highest -1
    dict for {number places} $clusters {
        set sum_x 0.0
        set sum_y 0.0
        foreach place $places {
            set sum_x [expr {$sum_x + [lindex $place 0]}]
            set sum_y [expr {$sum_y + [lindex $place 1]}]
        }
        lappend middles [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
        set highest [expr {max($highest, [scan $number %d])}]
    }
    set farthest -1
    set farthest_place {}
    foreach register $registers {
        set distance [lindex [nearest_center {*}$register $middles] 1]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_place $register
        }
    }
    list $farthest $farthest_place [llength $middles] $highest
}

set spare_cells 0
if {$spare_phase eq "early"} {
    set reach [expr {$spare_reach * $dbu}]
    set count $cluster_count
    while {1} {
        lassign [settle_centers $registers [farthest_first $registers $count]] centers radius
        puts [format "spares: %d clusters, farthest register %.1f um" $count [expr {double($radius) / $dbu}]]
        if {$radius <= $reach} {
            break
        }
        incr count
    }

    set cluster 0
    foreach center $centers {
        make_cluster $cluster {*}$center
        incr cluster
    }
    puts "spares: $spare_cells cells in $cluster clusters, named spare_*"

    # Where the level asks for it, every spare is held in place once legal,
    # so that setup repair and later legalization keep each cluster
    # together: left free, the spare flip-flop of one top cluster ended
    # 242 um from its gates. The partition's clusters stayed together when
    # free, and held from here they cost it 0.015 ns of routed setup slack.
    if {$spare_hold_early} {
        detailed_placement
        foreach inst [$block getInsts] {
            if {[string match spare_* [$inst getName]]} {
                $inst setPlacementStatus FIRM
            }
        }
    }
} else {
    # Registers moved up to 135 um in setup repair after the clusters were
    # placed, and the clusters on the top's four-row port strip spread by up
    # to 60 um; after the tree, registers moved 16 um at most. The clusters
    # are therefore topped up here, on the placement that routing starts
    # from, and every spare is held in place from now on.
    set spare_leaves [leaf_nets $clock_net]
    for {set added 0} {1} {incr added} {
        lassign [legal_reach] farthest place count highest
        puts [format "spares: after the tree, %d clusters, farthest register %.1f um at (%.1f, %.1f)" \
            $count [expr {$farthest / $dbu}] [expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}]]
        if {$farthest <= $reach} {
            break
        }
        if {$added >= $spare_added_limit} {
            puts "spares: $spare_added_limit clusters added after the tree and the reach still missed"
            break
        }
        make_cluster [expr {$highest + 1}] {*}$place
        detailed_placement
    }
    puts "spares: $spare_cells cells in $added clusters added after the tree"
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}
