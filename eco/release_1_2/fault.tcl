# ============================================================================
# fault.tcl : base top with one weight term rewired
# ============================================================================

source [file dirname [file normalize [info script]]]/../../flow/load.tcl

# The quotient pin of weight bit 5's term is moved onto quotient bit 4, so
# the edit no longer finds the structure it expects and must stop.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set source [$block findInst "u_statistics.quotient\\\[4\\\]\$_DFFE_PP_"]
set target [$block findInst "u_statistics.quotient\\\[5\\\]\$_DFFE_PP_"]
set flop     [$block findInst "u_statistics.weight\\\[5\\\]\$_DFFE_PP0P_"]
set d_pins   [[[$flop findITerm D] getNet] getITerms]
set gate ""
foreach iterm $d_pins {
    if {[$iterm isOutputSignal]} {
        foreach input [[[[$iterm getInst] findITerm A] getNet] getITerms] {
            if {[$input isOutputSignal]} { set gate [$input getInst] }
        }
    }
}
if {$gate eq "" || ![string match "sg13g2_a22oi_*" [[$gate getMaster] getName]]} {
    puts "fault: FAIL  no a22oi behind weight\[5\]"
    exit 1
}
set moved 0
foreach iterm [$gate getITerms] {
    if {[$iterm getNet] eq [[$target findITerm Q] getNet]} {
        $iterm disconnect
        $iterm connect [[$source findITerm Q] getNet]
        puts "fault: [$gate getName]/[[$iterm getMTerm] getName] moved from quotient\[5\] to quotient\[4\]"
        incr moved
    }
}
if {$moved != 1} {
    puts "fault: FAIL  $moved pins of [$gate getName] on quotient\[5\], not one"
    exit 1
}
write_db $::env(FAULT_DB)
