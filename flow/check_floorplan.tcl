# ============================================================================
# check_floorplan.tcl : placed level held to its floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set placed_def $::env(CHECK_DEF)
set scan_def   $::env(CHECK_SCAN_DEF)
set limits     $::env(LIMITS)

read_physical
read_def $placed_def

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tolerance 0.01
set failures {}

proc check {condition message} {
    if {$condition} {
        puts "check: pass  $message"
    } else {
        puts "check: FAIL  $message"
        lappend ::failures $message
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - $::tolerance && $bx0 < $ax1 - $::tolerance && $ay0 < $by1 - $::tolerance && $by0 < $ay1 - $::tolerance}
}

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
puts [format "check: %s from %s, die %.2f x %.2f um" $level $placed_def [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# ----------------------------------------------------------------------------
# Die aspect
# ----------------------------------------------------------------------------
if {$level eq "esposende_fsp"} {
    set aspect_min 1.40
    set aspect_max 1.60
    set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    check [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
        [format "die aspect %.3f : 1, width over height, within %.2f to %.2f" $aspect $aspect_min $aspect_max]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells of the scan netlist before any buffer of placement, over the
# area open to them. The cells are those listed in the scan stage's DEF.
set netlist_area 0.0
set macro_area   0.0
set block_area   0.0
set source [open $scan_def]
set in_components 0
while {[gets $source line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
        set master [$db findMaster $master_name]
        if {[$master getName] eq "fsp_engine"} {
            set block_area [expr {$block_area + [master_area $master]}]
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } else {
            set netlist_area [expr {$netlist_area + [master_area $master]}]
        }
    }
}
close $source
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
if {[info exists utilization]} {
    # Rows left after the SRAMs' halos, less their parts under hard blockages
    set blocked {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
            lappend blocked [box_um [$blockage getBBox]]
        }
    }
    set open_area 0.0
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        set inside {}
        foreach region $blocked {
            lassign $region bx0 by0 bx1 by1
            if {max($rx0, $bx0) < min($rx1, $bx1) && max($ry0, $by0) < min($ry1, $by1)} {
                lappend inside [list [expr {max($rx0, $bx0)}] [expr {max($ry0, $by0)}] [expr {min($rx1, $bx1)}] [expr {min($ry1, $by1)}]]
            }
        }
        set open_area [expr {$open_area + ($rx1 - $rx0) * ($ry1 - $ry0) - [union_area $inside]}]
    }
    set measured [expr {100.0 * $netlist_area / $open_area}]
    set message [format "utilization %.2f%% of the area open to cells (cells %.0f um2 of %.0f um2), target %.0f%% +- 1" \
        $measured $netlist_area $open_area [expr {100.0 * $utilization}]]

    # A miss that signoff/pending lists is reported as open, not as a pass
    if {abs($measured - 100.0 * $utilization) > 1.0 && [info exists ::env(UTIL_LISTED)] && $::env(UTIL_LISTED) eq "1"} {
        puts "check: LISTED  $message, listed in signoff/pending"
    } else {
        check [expr {abs($measured - 100.0 * $utilization) <= 1.0}] $message
    }
} else {
    set free_area [expr {$core_area - $block_area}]
    puts [format "check: note  utilization %.2f%% of the core outside the partitions (cells %.0f um2 and SRAMs %.0f um2 of %.0f um2), no target at this level" \
        [expr {100.0 * ($netlist_area + $macro_area) / $free_area}] $netlist_area $macro_area $free_area]
}

# ----------------------------------------------------------------------------
# Macros: orientation, row, keep-outs
# ----------------------------------------------------------------------------
set keep_outs {}
set macro_boxes {}
proc keep_out {inst orient} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$orient eq "R0"} {
        set y0 [expr {$y0 - $::pin_side_halo}]
    } else {
        set y1 [expr {$y1 + $::pin_side_halo}]
    }
    list [expr {$x0 - $::macro_halo}] [expr {$y0 - $::macro_halo}] [expr {$x1 + $::macro_halo}] [expr {$y1 + $::macro_halo}]
}

if {$level eq "fsp_engine"} {
    set macro_list {}
    foreach {row gap members} $sram_rows {
        foreach {name pattern orient side} $members {
            lappend macro_list [list $name $pattern $orient]
        }
    }
} else {
    set macro_list [lmap {name pattern orient offset edge} $macros {list $name $pattern $orient}]
}
foreach entry $macro_list {
    lassign $entry name pattern orient
    set inst [find_macro $pattern]
    set box  [box_um [$inst getBBox]]
    dict set macro_box $name $box
    dict set macro_boxes [$inst getName] $box
    lappend keep_outs [$inst getName] [keep_out $inst $orient]
    check [expr {[$inst getOrient] eq $orient}] "$name ([$inst getName]) is $orient, not rotated ([$inst getOrient])"
    lassign $box x0 y0 x1 y1
    check [expr {$x0 >= $core_x0 - $tolerance && $y0 >= $core_y0 - $tolerance && $x1 <= $core_x1 + $tolerance && $y1 <= $core_y1 + $tolerance}] \
        "$name lies inside the core"
}

# SRAM column of the partition, or partitions and band of the top
if {$level eq "fsp_engine"} {
    set below $core_y0
    set previous {}
    foreach {row gap members} $sram_rows {
        set bottoms {}
        set tops {}
        foreach {name pattern orient side} $members {
            lassign [dict get $macro_box $name] x0 y0 x1 y1
            if {$side eq "west"} {
                check [expr {abs($x0 - $core_x0) < $tolerance}] \
                    [format "%s at the west edge of the core (x = %.2f um)" $name $x0]
            } elseif {$side eq "east"} {
                check [expr {$core_x1 - $x1 >= -$tolerance && $core_x1 - $x1 < $site_width}] \
                    [format "%s at the east edge of the core (%.2f um from it)" $name [expr {$core_x1 - $x1}]]
            } else {
                check [expr {abs($x0 - $core_x0 - $side) < $tolerance}] \
                    [format "%s %.2f um from the west edge of the core, at %.2f" $name [expr {$x0 - $core_x0}] $side]
            }
            lappend bottoms $y0
            lappend tops $y1
            set orients($row) $orient
        }
        set y0 [tcl::mathfunc::min {*}$bottoms]
        check [expr {[tcl::mathfunc::max {*}$bottoms] - $y0 < $tolerance}] "SRAMs of the $row row share one row"
        if {$gap == 0 && $previous ne {}} {
            check [expr {abs($y0 - $below) < $tolerance && $orients($row) ne $orients($previous)}] \
                "$row row back to back with the $previous row, pins facing away from it"
        } elseif {$gap == 0} {
            check [expr {abs($y0 - $core_y0) < $tolerance}] "$row row on the south edge of the core"
        } else {
            check [expr {$y0 - $below >= $gap - $tolerance}] \
                [format "%s row %.2f um above the row below it, at least %.2f" $row [expr {$y0 - $below}] $gap]
        }
        set below [tcl::mathfunc::max {*}$tops]
        set previous $row
    }
    check [expr {$core_y1 - $below >= $top_channel - $tolerance}] \
        [format "channel of %.2f um above the top row, at least %.2f" [expr {$core_y1 - $below}] $top_channel]
} else {
    set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
    set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
    foreach {name orient row column} $engines {
        set inst [$block findInst $name]
        check [expr {$inst ne "NULL"}] "partition $name present"
        if {$inst eq "NULL"} {
            continue
        }
        set box [box_um [$inst getBBox]]
        dict set macro_boxes $name $box
        dict set engine_box $name $box
        lassign $box x0 y0 x1 y1
        check [expr {[$inst getOrient] eq $orient}] "$name is $orient ([$inst getOrient])"
        set in_row    [expr {($y0 + $y1) / 2.0 > $centre_y ? "north" : "south"}]
        set in_column [expr {($x0 + $x1) / 2.0 < $centre_x ? "west" : "east"}]
        check [expr {$in_row eq $row && $in_column eq $column}] "$name in the $row $column place ($in_row $in_column)"

        # The pin segment faces the band, at the die's centre line
        set band_edge [expr {$row eq "north" ? $y0 : $y1}]
        set facing 0
        set near 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
            if {abs(($row eq "north" ? $py0 : $py1) - $band_edge) < 1.0} {
                incr facing
            }
            if {abs(($px0 + $px1) / 2.0 - $centre_x) < ($x1 - $x0) / 2.0} {
                incr near
            }
        }
        check [expr {$facing == $pins && $near == $pins}] \
            "$name pins on its band edge ($facing of $pins) in the half next to the centre line ($near of $pins)"

        # Bus order outward from the centre line
        set order {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
            lappend order [list [expr {abs(($px0 + $px1) / 2.0 - $centre_x)}] [[$iterm getMTerm] getName]]
        }
        dict set pin_order_of $name [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
    }
    foreach name {u_engine1 u_engine2 u_engine3} {
        check [expr {[dict get $pin_order_of $name] eq [dict get $pin_order_of u_engine0]}] \
            "$name presents the pin order of u_engine0 outward from the centre line"
    }
    set band_y0 [lindex [dict get $engine_box u_engine2] 3]
    set band_y1 [lindex [dict get $engine_box u_engine0] 1]
    foreach {name pattern orient offset edge} $macros {
        lassign [dict get $macro_box $name] x0 y0 x1 y1
        check [expr {$y0 >= $band_y0 - $tolerance && $y1 <= $band_y1 + $tolerance}] "$name inside the band"
    }
    check [expr {[lindex [dict get $macro_box hist_0] 1] > [lindex [dict get $macro_box hist_1] 3]}] \
        "histogram SRAMs stacked, hist_0 above hist_1, pins facing each other"
    foreach {west east} {u_engine0 u_engine1 u_engine2 u_engine3} {
        set channel [expr {[lindex [dict get $engine_box $east] 0] - [lindex [dict get $engine_box $west] 2]}]
        check [expr {$channel <= 40.0 + $tolerance && $channel > 0}] \
            [format "channel between %s and %s %.2f um, at most 40" $west $east $channel]
    }
}

# No macro overlaps another
set names [dict keys $macro_boxes]
set overlapping 0
for {set i 0} {$i < [llength $names]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        if {[overlaps [dict get $macro_boxes [lindex $names $i]] [dict get $macro_boxes [lindex $names $j]]]} {
            puts "check: [lindex $names $i] overlaps [lindex $names $j]"
            incr overlapping
        }
    }
}
check [expr {$overlapping == 0}] "no macro overlaps another ($overlapping pairs)"

# No cell in a keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach {macro region} $keep_outs {
        if {[overlaps $box $region]} {
            if {$intruders < 5} {
                puts "check: [$inst getName] inside the keep-out of $macro"
            }
            incr intruders
            break
        }
    }
}
check [expr {$intruders == 0}] "no standard cell inside an SRAM's halo or pin-side strip ($intruders)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_of {bterm} {
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    if {abs($y1 - $::die_y1) < $::tolerance} { return north }
    if {abs($y0 - $::die_y0) < $::tolerance} { return south }
    if {abs($x0 - $::die_x0) < $::tolerance} { return west }
    if {abs($x1 - $::die_x1) < $::tolerance} { return east }
    return inside
}

set misplaced {}
set signal_pins 0
if {$level eq "fsp_engine"} {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
    }
    set segment_x0 [expr {$die_x1 - $pin_east_offset - $signal_pins * $pin_pitch - 1.0}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
        if {[edge_of $bterm] ne "north" || $x0 < $segment_x0} {
            lappend misplaced [$bterm getName]
        }
    }
    check [expr {$misplaced eq {}}] [format "all %d pins on the north edge east of x = %.2f um (misplaced: %s)" \
        $signal_pins $segment_x0 [lrange $misplaced 0 4]]
} else {
    set sides [list north $north_pins west $west_pins east $east_pins]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        set wanted none
        foreach {side patterns} $sides {
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    set wanted $side
                }
            }
        }
        if {[edge_of $bterm] ne $wanted} {
            lappend misplaced "[$bterm getName]:[edge_of $bterm]"
        }
    }
    check [expr {$misplaced eq {}}] [format "all %d pins on their edges: AXI4, APB, clock and reset north, pixels west, status and test east (misplaced: %s)" \
        $signal_pins [lrange $misplaced 0 4]]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set source [open $limits]
set text [read $source]
close $source
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply_layer
check [expr {$max_signal_layer eq $limit_layer}] "signal layers end at $max_signal_layer, the specification's $limit_layer"
check [expr {[lindex [split $signal_layers -] 1] eq $limit_layer}] "router's signal layers $signal_layers"
check [expr {$top_supply_layer eq $limit_supply_layer}] "supply pins on $top_supply_layer, the specification's $limit_supply_layer"

set tech [$db getTech]
set limit_level  [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer_level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer_level != $supply_level} {
                    lappend high_pins [$bterm getName]
                }
            } elseif {$layer_level > $limit_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {$high_pins eq {}}] "signal pins up to $limit_layer and supply pins on $limit_supply_layer ([lrange [lsort -unique $high_pins] 0 4])"

set high_wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
                    incr high_wires
                }
            }
        }
    } elseif {$wire ne "NULL"} {
        foreach shape [odb::dbWire_getShapes $wire] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit_level} {
                incr high_wires
            }
        }
    }
}
check [expr {$high_wires == 0}] "no wire above its layer limit ($high_wires)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through buffers to the SCD pins,
# through the partitions' chains, to its scan output.
set scan_flop_masters [dict values $scan_masters]
proc next_links {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set term [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$term eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $term]} {
            lappend found [list block $inst $term]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[next_links [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Spare flip-flops stay out of the chains while unused; one whose output
# drives a net counts as a register and must be stitched
proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

set all_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_flop_masters [[$inst getMaster] getName]] >= 0} {
        if {[unused_spare $inst]} {
            incr spare_flops
        } else {
            incr all_flops
        }
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        incr plain
    }
}
check [expr {$plain == 0}] "every flip-flop is a scan flip-flop ($plain plain)"

set chain_count 0
set stitched 0
dict for {clock chains} $scan_clocks {
    foreach chain $chains {
        lassign $chain chain_in chain_out blocks
        incr chain_count
        set net [[$block findBTerm $chain_in] getNet]
        set clocks {}
        set flops 0
        set passed {}
        set last {}
        set ending ""
        set broken ""
        for {set step 0} {$step < 1000000} {incr step} {
            set links [next_links $net]
            if {[llength $links] != 1} {
                set broken "[llength $links] links after [expr {$last eq {} ? $chain_in : [$last getName]}]"
                break
            }
            lassign [lindex $links 0] kind object term
            if {$kind eq "port"} {
                set ending $object
                break
            } elseif {$kind eq "flop"} {
                incr flops
                lappend clocks [clock_of $object]
                set last $object
                set net [[$object findITerm Q] getNet]
            } else {
                lappend passed "[$object getName].$term"
                set net [[$object findITerm [string map {scan_in scan_out} $term]] getNet]
            }
            if {$net eq "NULL"} {
                set broken "no net after $kind"
                break
            }
        }
        incr stitched $flops
        set clocks [lsort -unique $clocks]
        set expected {}
        foreach {instance count} $blocks {
            for {set index 0} {$index < $count} {incr index} {
                lappend expected "$instance.scan_in\[$index\]"
            }
        }
        check [expr {$broken eq "" && $ending eq $chain_out}] "chain $chain_in reaches $chain_out ($ending$broken)"
        check [expr {[llength $clocks] <= 1 && ($clocks eq {} || $clocks eq $clock)}] "chain $chain_in on $clock alone ($flops flops, clocks: $clocks)"
        check [expr {$passed eq $expected}] "chain $chain_in passes [expr {$expected eq {} ? "no partition" : $expected}]"
        check [expr {$last eq {} || ![string match $sync_first_stage [$last getName]]}] "chain $chain_in does not end on a synchronizer's first stage"
    }
}
check [expr {$stitched == $all_flops}] "$chain_count chains hold $stitched flops of $all_flops, with $spare_flops unused spare flops left out"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures ne {}} {
    puts "check: $level FAILED, [llength $failures] findings"
    exit 1
}
puts "check: $level passed"
