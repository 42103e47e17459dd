# ============================================================================
# check_spares.tcl : spare cells held to their rules, and listed
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set database $::env(CHECK_DB)
set list_file $::env(SPARE_LIST)
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

proc check {condition message} {
    if {$condition} {
        puts "spares: pass  $message"
    } else {
        puts "spares: FAIL  $message"
        lappend ::failures $message
    }
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# A spare flop's clock net is on the main clock's tree when it leads back,
# through buffers and an even number of inverters and through no clock gate,
# to the clock port that the specification names for spares.
proc on_clock_tree {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq $::spare_clock && $inversions % 2 == 0}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_inv* [$master getName]]} {
            incr inversions
        } elseif {![string match sg13g2_buf* [$master getName]]} {
            return 0
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Spares and registers
# ----------------------------------------------------------------------------
set register_masters [dict values $scan_masters]
set mix [dict create {*}$spare_mix]
set registers {}
set cell_area  0.0
set spare_area 0.0
set clusters [dict create]
set ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    set area [master_area $master]
    if {[regexp {^spare_(\d+)_(.*)$} $name -> cluster rest]} {
        set spare_area [expr {$spare_area + $area}]
        if {[string match tie* $rest]} {
            lappend ties $inst
        } else {
            dict lappend clusters $cluster $inst
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[lsearch -exact $register_masters [$master getName]] >= 0} {
        lappend registers [center_of $inst]
    }
}
set cluster_count [dict size $clusters]
check [expr {$cluster_count > 0}] "$cluster_count clusters named spare_*"
if {$cluster_count == 0} {
    puts "spares: $::env(LEVEL) FAILED, no spare cells in $database"
    exit 1
}
set share [expr {100.0 * $spare_area / $cell_area}]
check [expr {$share >= 100.0 * $spare_share}] [format "spares take %.0f um2, %.2f%% of the other standard cells' %.0f um2" \
    $spare_area $share $cell_area]

# ----------------------------------------------------------------------------
# Mix, ties, outputs and clock
# ----------------------------------------------------------------------------
set bad_mix {}
set bad_inputs {}
set bad_outputs {}
set bad_touch {}
set bad_clock {}
set centers {}
dict for {cluster cells} $clusters {
    set counts [dict create]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        dict incr counts $master_name
        lassign [center_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set register [expr {[$inst findITerm CLK] ne "NULL"}]
        if {[$inst isDoNotTouch] == $register} {
            lappend bad_touch [$inst getName]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend bad_outputs [$inst getName]/$pin
                }
            } elseif {$pin eq "CLK"} {
                if {![on_clock_tree $net]} {
                    lappend bad_clock [$inst getName]
                }
            } else {
                set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
                if {$driver eq "NULL" || ![string match "spare_${cluster}_tie*" [[$driver getInst] getName]]
                        || [llength [$net getITerms]] > 9} {
                    lappend bad_inputs [$inst getName]/$pin
                }
            }
        }
    }
    if {[lsort -stride 2 [dict get $counts]] ne [lsort -stride 2 $mix]} {
        lappend bad_mix $cluster
    }
    lappend centers [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
check [expr {$bad_mix eq {}}] "every cluster holds the mix ([llength $bad_mix] differ: [lrange $bad_mix 0 4])"
check [expr {$bad_inputs eq {}}] "every spare input is tied by its own cluster's tie cells, eight at most on each ([llength $bad_inputs] not: [lrange $bad_inputs 0 4])"
check [expr {$bad_outputs eq {}}] "every spare output is open ([llength $bad_outputs] driving: [lrange $bad_outputs 0 4])"
check [expr {$bad_touch eq {}}] "spare gates are dont_touch and spare flip-flops are not ([llength $bad_touch] wrong: [lrange $bad_touch 0 4])"
check [expr {$bad_clock eq {}}] "spare flip-flops hang on the tree of $spare_clock, traced to its port ([llength $bad_clock] not: [lrange $bad_clock 0 4])"

set bad_ties {}
foreach tie $ties {
    if {![$tie isDoNotTouch]} {
        lappend bad_ties [$tie getName]
    }
}
check [expr {$bad_ties eq {}}] "[llength $ties] spare tie cells are dont_touch ([llength $bad_ties] not)"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Each register is judged by the middle of its nearest cluster. The nearest
# spare of the farthest kind is reported beside it.
set kind_places [dict create]
dict for {cluster cells} $clusters {
    foreach inst $cells {
        dict lappend kind_places [[$inst getMaster] getName] [center_of $inst]
    }
}

set farthest 0.0
set farthest_place {}
set farthest_kind 0.0
set farthest_kind_name {}
foreach register $registers {
    lassign $register x y
    set nearest inf
    foreach center $centers {
        set nearest [expr {min($nearest, hypot($x - [lindex $center 0], $y - [lindex $center 1]))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_place [format "(%.1f, %.1f)" $x $y]
    }
    dict for {kind places} $kind_places {
        set nearest inf
        foreach place $places {
            set nearest [expr {min($nearest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
        }
        if {$nearest > $farthest_kind} {
            set farthest_kind $nearest
            set farthest_kind_name $kind
        }
    }
}
check [expr {$farthest <= $spare_limit}] [format "every one of %d registers within %.0f um of a cluster, the farthest %.1f um at %s" \
    [llength $registers] $spare_limit $farthest $farthest_place]
puts [format "spares: every register has a spare of each kind within %.1f um, the farthest kind %s" $farthest_kind $farthest_kind_name]

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
set list [open $list_file w]
puts $list "# Spare cells of $::env(LEVEL), generated by make check-spares from [file tail $database]"
puts $list [format "# %-28s %-18s %10s %10s %s" instance cell x_um y_um orientation]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat {*}[dict values $clusters] $ties]] {
    lassign [$inst getLocation] x y
    puts $list [format "%-30s %-18s %10.2f %10.2f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $list
puts "spares: list written to $list_file"

if {$failures ne {}} {
    puts "spares: $::env(LEVEL) FAILED, [llength $failures] findings"
    exit 1
}
puts "spares: $::env(LEVEL) passed"
