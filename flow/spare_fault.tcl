# ============================================================================
# spare_fault.tcl : a routed partition with one spare flop off the clock
# ============================================================================

# Bad input for the spare check: the first spare flop's clock pin is moved
# from its tree net to the output of the first clock gate, a branch of the
# tree that idles, and the database is written to FAULT_DB. The check must
# then fail on the clock alone.

source [file join [file dirname [info script]] load.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster] && [$inst findITerm CLK] ne "NULL"} {
        lappend flops [list [$inst getName] $cluster]
    }
}
if {$flops eq {}} {
    error "spare_fault: no spare flip-flop in $::env(CHECK_DB)"
}
lassign [lindex [lsort -index 0 $flops] 0] name cluster
set gated NULL
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set output [$inst findITerm GCLK]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set gated [$output getNet]
        break
    }
}
if {$gated eq "NULL"} {
    error "spare_fault: no clock gate drives a net"
}
set clock_pin [[$block findInst $name] findITerm CLK]
$clock_pin disconnect
$clock_pin connect $gated
puts "spare_fault: $name/CLK moved to [$gated getName]"
write_db $::env(FAULT_DB)
