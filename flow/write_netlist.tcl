# ============================================================================
# write_netlist.tcl : netlist of a layout and its scan chains
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains traced from each scan input
# ----------------------------------------------------------------------------
# A hop is followed through buffers, delay cells and inverters, so that a
# repair buffer on a chain net neither breaks nor hides it. A net must reach
# exactly one scan input, block scan input or scan output port.
proc scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc scan_sinks {net} {
    set sinks {}
    set queue [list $net 0]
    while {$queue ne {}} {
        set queue [lassign $queue net parity]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set term   [[$iterm getMTerm] getName]
            if {[scan_flop $inst] && $term eq "SCD"} {
                lappend sinks [list flop $inst $parity]
            } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $term -> index]} {
                lappend sinks [list block $inst:$index $parity]
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$kind eq "inv" ? !$parity : $parity}]
                }
            }
        }
    }
    return $sinks
}

set chain_flops 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set net      [$bterm getNet]
    set flops    0
    set inverted 0
    set blocks   {}
    set last     none
    set end      none
    set visited  [dict create]
    while {1} {
        if {$net eq "NULL"} {
            puts "chain: scan_in\[$chain\] broken at an open pin after $flops flops"
            break
        }
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            puts "chain: scan_in\[$chain\] broken at net [$net getName] with [llength $sinks] scan loads"
            break
        }
        lassign [lindex $sinks 0] kind sink parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} {
            set end [$sink getName]
            break
        }
        if {[dict exists $visited $sink]} {
            puts "chain: scan_in\[$chain\] loops back to a link it passed"
            break
        }
        dict set visited $sink 1
        if {$kind eq "block"} {
            lassign [split $sink :] inst index
            lappend blocks "[$inst getName]:$index"
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
            continue
        }
        incr flops
        set last [$sink getName]
        set net  [[$sink findITerm Q] getNet]
    }
    incr chain_flops $flops
    if {$blocks eq {}} {
        set blocks none
    }
    puts "chain: scan_in\[$chain\] to $end flops $flops inverted $inverted last $last blocks [join $blocks]"
}

# Spare flip-flops whose outputs drive nothing stay out of the chains
set total 0
set spares 0
foreach inst [$block getInsts] {
    if {![scan_flop $inst]} {
        continue
    }
    set unused [string match spare_* [$inst getName]]
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set unused 0
        }
    }
    if {$unused} {
        incr spares
    } else {
        incr total
    }
}
puts "chain: total $total scan flops, $chain_flops on chains, $spares unused spare flops left out"
