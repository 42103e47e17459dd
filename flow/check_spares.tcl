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
# Record of used spares
# ----------------------------------------------------------------------------
# Each line holds an instance, its cell, the function it takes on and its
# connections as pin=net. Net names are compared with odb's escapes removed,
# so quotient[14] in the record matches quotient\[14\] in the database.
proc plain_name {name} {
    string map {\\ {}} $name
}

set used [dict create]
set record_file {}
if {[info exists ::env(SPARE_RECORD)] && $::env(SPARE_RECORD) ne ""} {
    set record_file $::env(SPARE_RECORD)
    if {![file readable $record_file]} {
        puts "spares: $::env(LEVEL) FAILED, no record of used spares at $record_file"
        exit 1
    }
    set channel [open $record_file]
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        set words [regexp -all -inline {\S+} $line]
        if {$words eq {} || [string index [lindex $words 0] 0] eq "#"} {
            continue
        }
        lassign $words name cell function
        set connections [dict create]
        set understood [expr {[llength $words] >= 4 && [regexp {^spare_\d+_} $name] && ![dict exists $used $name]}]
        foreach word [lrange $words 3 end] {
            if {![regexp {^([^=]+)=(.+)$} $word -> pin net] || [dict exists $connections $pin]} {
                set understood 0
                break
            }
            dict set connections $pin $net
        }
        if {!$understood} {
            puts "spares: $::env(LEVEL) FAILED, line $line_number of $record_file not understood: $line"
            exit 1
        }
        dict set used $name [list $cell $function $connections]
    }
    close $channel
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
# Used spares
# ----------------------------------------------------------------------------
set bad_found {}
set bad_pins {}
dict for {name entry} $used {
    lassign $entry cell function connections
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend bad_found "$name missing"
        continue
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name ne $cell} {
        lappend bad_found "$name is $master_name"
        continue
    }
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            lappend bad_pins "$name/$pin no such pin"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend bad_pins "$name/$pin open"
        } elseif {[plain_name [$net getName]] ne [plain_name $net_name]} {
            lappend bad_pins "$name/$pin on [$net getName]"
        }
    }
}
if {$record_file ne {}} {
    check [expr {$bad_found eq {}}] "[dict size $used] spares in the record [file tail $record_file], each found with its cell\
        ([llength $bad_found] not: [join [lrange $bad_found 0 4] {, }])"
    check [expr {$bad_pins eq {}}] "every recorded pin is on its recorded net\
        ([llength $bad_pins] not: [join [lrange $bad_pins 0 4] {, }])"
} else {
    puts "spares: no record of used spares, so every spare is held to the rules of a free one"
}

# ----------------------------------------------------------------------------
# Mix, ties, outputs and clock
# ----------------------------------------------------------------------------
# A pin that the record names is judged by the record alone. Every other pin
# of a used spare must still be tied, open or on the tree as in a free one.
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
    set free 0
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        dict incr counts $master_name
        set recorded_pins {}
        if {[dict exists $used [$inst getName]]} {
            set recorded_pins [dict keys [lindex [dict get $used [$inst getName]] 2]]
        } else {
            lassign [center_of $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr free
        }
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
            if {$pin in $recorded_pins} {
                continue
            }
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
                if {$driver eq "NULL" || ![string match "spare_${cluster}_tie*" [[$driver getInst] getName]]} {
                    lappend bad_inputs [$inst getName]/$pin
                }
            }
        }
    }
    if {[lsort -stride 2 [dict get $counts]] ne [lsort -stride 2 $mix]} {
        lappend bad_mix $cluster
    }
    if {$free > 0} {
        lappend centers [list [expr {$sum_x / $free}] [expr {$sum_y / $free}]]
    }
}
check [expr {$bad_mix eq {}}] "every cluster holds the mix ([llength $bad_mix] differ: [lrange $bad_mix 0 4])"
check [expr {$bad_inputs eq {}}] "every spare input is tied by its own cluster's tie cells ([llength $bad_inputs] not: [lrange $bad_inputs 0 4])"
check [expr {$bad_outputs eq {}}] "every spare output is open ([llength $bad_outputs] driving: [lrange $bad_outputs 0 4])"
check [expr {$bad_touch eq {}}] "spare gates are dont_touch and spare flip-flops are not ([llength $bad_touch] wrong: [lrange $bad_touch 0 4])"
check [expr {$bad_clock eq {}}] "spare flip-flops hang on the tree of $spare_clock, traced to its port ([llength $bad_clock] not: [lrange $bad_clock 0 4])"

# Every tie cell drives eight inputs at most, the level's fanout limit, and
# counts the functional pins that a used one has taken on. A tie cell that
# the record does not name drives the inputs of its own cluster's spares and
# nothing else, so a constant taken from it by an unrecorded change is found.
set bad_ties {}
set bad_tie_fanout {}
set bad_tie_loads {}
set free_ties 0
foreach tie $ties {
    if {![$tie isDoNotTouch]} {
        lappend bad_ties [$tie getName]
    }
    set free [expr {![dict exists $used [$tie getName]]}]
    incr free_ties $free
    regexp {^spare_(\d+)_} [$tie getName] -> cluster
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set fanout 0
        set stray [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load getInst] eq $tie} {
                continue
            }
            incr fanout
            if {![$load isInputSignal] || ![string match "spare_${cluster}_*" [[$load getInst] getName]]} {
                incr stray
            }
        }
        if {$fanout > 8} {
            lappend bad_tie_fanout "[$tie getName] drives $fanout"
        }
        if {$free && $stray > 0} {
            lappend bad_tie_loads [$tie getName]
        }
    }
}
check [expr {$bad_ties eq {}}] "[llength $ties] spare tie cells are dont_touch ([llength $bad_ties] not)"
check [expr {$bad_tie_fanout eq {}}] "every spare tie cell drives eight inputs at most\
    ([llength $bad_tie_fanout] over: [join [lrange $bad_tie_fanout 0 4] {, }])"
check [expr {$bad_tie_loads eq {}}] "$free_ties free tie cells drive their own cluster's spares alone ([llength $bad_tie_loads] not: [lrange $bad_tie_loads 0 4])"

set bad_hold {}
foreach inst [concat {*}[dict values $clusters] $ties] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
        lappend bad_hold [$inst getName]
    }
}
check [expr {$bad_hold eq {}}] "every spare is held in place, FIRM or FIXED ([llength $bad_hold] not: [lrange $bad_hold 0 4])"

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Each register is judged by the middle of the free spares of its nearest
# cluster. The nearest free spare of the farthest kind is reported beside it.
set kind_places [dict create]
dict for {cluster cells} $clusters {
    foreach inst $cells {
        if {![dict exists $used [$inst getName]]} {
            dict lappend kind_places [[$inst getMaster] getName] [center_of $inst]
        }
    }
}
foreach kind [dict keys $mix] {
    if {![dict exists $kind_places $kind]} {
        puts "spares: no free $kind is left"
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

set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [concat {*}[dict values $clusters] $ties]]
set used_count 0
foreach inst $spares {
    set name [$inst getName]
    if {[dict exists $used $name]} {
        incr used_count
        lassign [center_of $inst] x y
        puts [format "spares: used  %-24s %-16s %-20s at (%.1f, %.1f)" $name [[$inst getMaster] getName] \
            [lindex [dict get $used $name] 1] $x $y]
    }
}
puts "spares: $used_count used and [expr {[llength $spares] - $used_count}] free of [llength $spares] spares with their tie cells"

# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------
set list [open $list_file w]
puts $list "# Spare cells of $::env(LEVEL), generated by make check-spares from [file tail $database]"
puts $list [format "# %-28s %-18s %10s %10s %-11s %-4s %s" instance cell x_um y_um orientation use function]
foreach inst $spares {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $used $name]} {
        set use used
        set function [lindex [dict get $used $name] 1]
    } else {
        set use free
        set function -
    }
    puts $list [format "%-30s %-18s %10.2f %10.2f %-11s %-4s %s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $use $function]
}
close $list
puts "spares: list written to $list_file"

if {$failures ne {}} {
    puts "spares: $::env(LEVEL) FAILED, [llength $failures] findings"
    exit 1
}
puts "spares: $::env(LEVEL) passed"
