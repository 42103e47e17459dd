# ============================================================================
# spare_use_fault.tcl : a routed partition with one spare used unrecorded
# ============================================================================

# Bad input for the spare check: the first spare NAND is put into a register
# output net as a metal change would, its A pin on the net and its output
# driving one load taken off it, and a second load of that net is moved to
# the tie cell that held A. The database is written to FAULT_DB, and a
# record of exactly this change to FAULT_RECORD. Without the record the
# check must fail on the input, the output and the tie cell, and with it
# must pass.

source [file join [file dirname [info script]] load.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc by_name {a b} {
    string compare [$a getName] [$b getName]
}

# Connects with dont_touch lifted from the cell and both nets for the edit
proc reconnect {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

# Spare NAND, its tie and the registers
set gates {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_\d+_nand2_1_\d+$} $name]} {
        lappend gates $inst
    } elseif {![string match spare_* $name] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        lappend registers $inst
    }
}
if {$gates eq {}} {
    error "spare_use_fault: no spare NAND in $::env(CHECK_DB)"
}
set gate [lindex [lsort -command by_name $gates] 0]
set tie_net [[$gate findITerm A] getNet]
set tie_output [net_driver $tie_net]
set tie [$tie_output getInst]

# Register output with two loads that are not spares
set target NULL
foreach register [lsort -command by_name $registers] {
    set net [[$register findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] >= 2} {
        set target $net
        break
    }
}
if {$target eq "NULL"} {
    error "spare_use_fault: no register output with two loads"
}
lassign [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $loads] first second

# Edit
set output_net [odb::dbNet_create $block spare_use_fault_net]
$output_net setSigType SIGNAL
reconnect [$gate findITerm A] $target
reconnect $first $output_net
reconnect [$gate findITerm Y] $output_net
reconnect $second $tie_net

set record [open $::env(FAULT_RECORD) w]
puts $record "# Spares used by the fault of flow/spare_use_fault.tcl"
puts $record [format "%-24s %-17s %-19s %s" [$gate getName] [[$gate getMaster] getName] fault_gate \
    "A=[$target getName] Y=[$output_net getName]"]
puts $record [format "%-24s %-17s %-19s %s" [$tie getName] [[$tie getMaster] getName] fault_constant \
    "[[$tie_output getMTerm] getName]=[$tie_net getName]"]
close $record

puts "spare_use_fault: [$gate getName]/A moved to [$target getName], its Y drives [[$first getInst] getName]/[[$first getMTerm] getName]"
puts "spare_use_fault: [[$second getInst] getName]/[[$second getMTerm] getName] moved to [$tie_net getName] of [$tie getName]"
write_db $::env(FAULT_DB)
