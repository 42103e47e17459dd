# ============================================================================
# edit.tcl : release 1.2 netlist edit on spare cells
# ============================================================================

source [file dirname [file normalize [info script]]]/../../flow/load.tcl

set base_db     $::env(BASE_DB)
set record_out  $::env(ECO_RECORD)
set patched_def $::env(ECO_PATCHED_DEF)
set touched_out $::env(ECO_TOUCHED)
set held_out    $::env(ECO_DONT_TOUCH)
set changes_out $::env(ECO_CHANGES)

read_libraries slow
read_db $base_db
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc fail {message} {
    puts "eco: FAIL  $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Output function of a cell, from its Liberty, as a Tcl expression
array set functions {}
proc cell_function {master} {
    if {[info exists ::functions($master)]} { return $::functions($master) }
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} { fail "no Liberty cell $master" }
    set ports [$cell liberty_port_iterator]
    set result ""
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port function] ne ""} {
            set text [string map {* " && " + " || "} [$port function]]
            regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$value(\1)} text
            set result [list [$port bus_name] $text]
        }
    }
    $ports finish
    set ::functions($master) $result
    return $result
}

proc is_buffer {inst} {
    return [expr {[lindex [cell_function [master_of $inst]] 1] eq {$value(A)}}]
}

# The net behind a chain of buffers
proc root_net {net} {
    while {[set iterm [driver $net]] ne "" && [is_buffer [$iterm getInst]]} {
        set net [pin_net [$iterm getInst] A]
    }
    return $net
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [[$iterm getMTerm] getName] }
    }
    return $pins
}

# Value of a net for one assignment of the ports, through combinational cells
proc net_value {net assignment} {
    if {[dict exists $assignment [$net getName]]} { return [dict get $assignment [$net getName]] }
    set iterm [driver $net]
    if {$iterm eq ""} { fail "net [$net getName] has no driver and no value" }
    set inst [$iterm getInst]
    lassign [cell_function [master_of $inst]] output body
    if {$body eq "" || [string match "*df*" [master_of $inst]]} {
        fail "net [$net getName] depends on [$inst getName] ([master_of $inst])"
    }
    foreach pin [input_pins $inst] {
        set value($pin) [net_value [pin_net $inst $pin] $assignment]
    }
    return [expr $body]
}

# Port nets in the combinational fan-in of a net
proc fanin_ports {net} {
    set iterm [driver $net]
    if {$iterm eq ""} {
        if {[llength [$net getBTerms]] == 0} { fail "net [$net getName] is not driven" }
        return [list $net]
    }
    set inst [$iterm getInst]
    if {[string match "*df*" [master_of $inst]] || [[$inst getMaster] isBlock]} { return {} }
    set ports {}
    foreach pin [input_pins $inst] {
        lappend ports {*}[fanin_ports [pin_net $inst $pin]]
    }
    return [lsort -unique $ports]
}

# ----------------------------------------------------------------------------
# Weight: the term of each quotient bit
# ----------------------------------------------------------------------------
# Bits 0 to 14 of the weight register load (~finish & weight) | (finish &
# surge & quotient). Synthesis builds the quotient's term in one of two
# ways: an AND pair of an a22oi, whose partner pin carries the select
# (finish & surge), or a nor2b with the quotient on B_N, whose A pin carries
# the inverted select. Each select must come from one net, and the true one
# from an inverter of the inverted one.
proc term_of_bit {bit} {
    set flop [find_instance "u_statistics.weight\\\[$bit\\\]\$_DFFE_PP0P_"]
    set quotient [pin_net [find_instance "u_statistics.quotient\\\[$bit\\\]\$_DFFE_PP_"] Q]
    set found {}
    set frontier [list [driver [pin_net $flop D]]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach iterm $frontier {
            if {$iterm eq ""} { continue }
            set inst [$iterm getInst]
            if {[string match "*df*" [master_of $inst]]} { continue }
            foreach pin [input_pins $inst] {
                set net [pin_net $inst $pin]
                if {[root_net $net] eq $quotient} {
                    lappend found [list $inst $pin]
                } else {
                    lappend next [driver $net]
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        fail "weight\[$bit\] has [llength $found] pins on quotient\[$bit\] within three cells of D, not one"
    }
    lassign [lindex $found 0] gate pin
    set partners [dict create A1 A2 A2 A1 B1 B2 B2 B1]
    switch -glob -- [master_of $gate] {
        sg13g2_a22oi_* {
            return [list $gate $pin [dict get $partners $pin] true]
        }
        sg13g2_nor2b_* {
            if {$pin ne "B_N"} { fail "weight\[$bit\] quotient on [$gate getName]/$pin, not B_N" }
            return [list $gate $pin A inverted]
        }
        default {
            fail "weight\[$bit\] quotient enters [$gate getName] ([master_of $gate]), neither a22oi nor nor2b"
        }
    }
}

set weight_pins {}
set select_roots [dict create true "" inverted ""]
for {set bit 0} {$bit <= 14} {incr bit} {
    lassign [term_of_bit $bit] gate quotient_pin select_pin polarity
    set root [root_net [pin_net $gate $select_pin]]
    set known [dict get $select_roots $polarity]
    if {$known eq ""} { dict set select_roots $polarity $root }
    if {$known ne "" && $known ne $root} {
        fail "weight\[$bit\] $polarity select comes from [$root getName], other bits from [$known getName]"
    }
    dict set weight_pins $bit [list $gate $quotient_pin $select_pin $polarity]
    puts "eco: weight\[$bit\] [$gate getName] [master_of $gate] quotient on $quotient_pin, $polarity select on $select_pin ([[pin_net $gate $select_pin] getName])"
}
set select_true     [dict get $select_roots true]
set select_inverted [dict get $select_roots inverted]
if {$select_true eq ""} { fail "no weight bit takes the true select" }
if {$select_inverted ne ""} {
    set inverter [driver $select_true]
    if {$inverter eq "" || [lindex [cell_function [master_of [$inverter getInst]]] 1] ne {!$value(A)}
        || [root_net [pin_net [$inverter getInst] A]] ne $select_inverted} {
        fail "the select [$select_true getName] is not the inverse of [$select_inverted getName]"
    }
}
puts "eco: weight select [$select_true getName], inverted [expr {$select_inverted eq "" ? "none" : [$select_inverted getName]}]"

# ----------------------------------------------------------------------------
# Identifier: the decode of index 0 in read data bits 0 and 1
# ----------------------------------------------------------------------------
# The register file loads apb_prdata from read_value under a clock gate. In
# bit 0 the identifier's term is a net that is 1 for index 0 alone, on the
# B1 pin of an a21oi that feeds the nand4 at the D pin. Its value is checked
# for every index on apb_paddr[11:2].
set prdata0 [find_instance "u_apb_regs.apb_prdata\\\[0\\\]\$_DFFE_PP0P_"]
set prdata1 [find_instance "u_apb_regs.apb_prdata\\\[1\\\]\$_DFFE_PP0P_"]

proc nand4_behind {flop} {
    set net [pin_net $flop D]
    set iterm [driver $net]
    while {$iterm ne "" && [is_buffer [$iterm getInst]]} {
        set net [pin_net [$iterm getInst] A]
        set iterm [driver $net]
    }
    if {$iterm eq "" || ![string match "sg13g2_nand4_*" [master_of [$iterm getInst]]]} {
        fail "[$flop getName] D is not driven by a nand4"
    }
    return [$iterm getInst]
}

set address_ports {}
for {set bit 2} {$bit <= 11} {incr bit} {
    set port [$block findBTerm "apb_paddr\[$bit\]"]
    if {$port eq "NULL"} { fail "no port apb_paddr\[$bit\]" }
    lappend address_ports [$port getNet]
}

proc is_index_zero {net} {
    set ports [fanin_ports $net]
    if {[lsort $ports] ne [lsort $::address_ports]} { return 0 }
    for {set index 0} {$index < 1024} {incr index} {
        set assignment {}
        for {set bit 0} {$bit < 10} {incr bit} {
            dict set assignment [[lindex $::address_ports $bit] getName] [expr {($index >> $bit) & 1}]
        }
        if {[net_value $net $assignment] != ($index == 0)} { return 0 }
    }
    return 1
}

set nand0 [nand4_behind $prdata0]
set decode_pins {}
foreach pin {A B C D} {
    set term [[driver [pin_net $nand0 $pin]] getInst]
    foreach term_pin [input_pins $term] {
        set net [pin_net $term $term_pin]
        if {[string match "sg13g2_a21oi_*" [master_of $term]] && $term_pin eq "B1" && [is_index_zero [root_net $net]]} {
            lappend decode_pins [list $term $term_pin]
        }
    }
}
if {[llength $decode_pins] != 1} {
    fail "read data bit 0 has [llength $decode_pins] a21oi B1 pins on the index 0 decode, not one"
}
lassign [lindex $decode_pins 0] decode_gate decode_pin
set decode_net [pin_net $decode_gate $decode_pin]
puts "eco: identifier bit 0 term on [$decode_gate getName]/$decode_pin, decode net [$decode_net getName]"

# Bit 1 of the identifier is 0 in release 1.1, so no term of its D cone may
# carry the decode.
set nand1 [nand4_behind $prdata1]
foreach pin {A B C D} {
    set term [[driver [pin_net $nand1 $pin]] getInst]
    foreach term_pin [input_pins $term] {
        if {[root_net [pin_net $term $term_pin]] eq [root_net $decode_net]} {
            fail "read data bit 1 already holds the index 0 decode on [$term getName]/$term_pin"
        }
    }
}
set data1_net [pin_net $prdata1 D]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while every input is on a tie cell and its output is open.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set tie [driver $net]
            if {$tie eq "" || ![string match "sg13g2_tie*" [master_of [$tie getInst]]]} { return 0 }
        }
    }
    return 1
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {instances} {
    set x 0.0
    set y 0.0
    foreach inst $instances {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $instances]}] [expr {$y / [llength $instances]}]]
}

set used_spares {}

# The free spare of each kind in the cluster nearest to a point, and a tie
# cell of that cluster for constants
proc nearest_cluster {point kinds} {
    lassign $point px py
    set best ""
    set best_distance 1e30
    array set members {}
    foreach inst [$::block getInsts] {
        if {[regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> cluster kind copy]} {
            lappend members($cluster) $inst
        }
    }
    foreach cluster [lsort [array names members]] {
        set chosen {}
        foreach kind $kinds {
            set pick ""
            set pick_loads 1e9
            foreach inst $members($cluster) {
                if {![regexp "^spare_${cluster}_${kind}_\\d+\$" [$inst getName]]} { continue }
                if {[string match "tie*" $kind]} {
                    # A constant goes to the tie cell with the fewest loads, within the fanout limit of 8
                    set loads [expr {[llength [[[$inst findITerm [expr {$kind eq "tiehigh" ? "L_HI" : "L_LO"}]] getNet] getITerms]] - 1}]
                    if {$loads < 8 && $loads < $pick_loads} {
                        set pick $inst
                        set pick_loads $loads
                    }
                } elseif {[lsearch $::used_spares $inst] < 0 && [is_free $inst]} {
                    set pick $inst
                    break
                }
            }
            if {$pick eq ""} { break }
            dict set chosen $kind $pick
        }
        if {[dict size $chosen] != [llength $kinds]} { continue }
        lassign [centroid $members($cluster)] cx cy
        set distance [expr {hypot($cx - $px, $cy - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $chosen
        }
    }
    if {$best eq ""} { fail "no cluster has free spares of kinds $kinds" }
    foreach inst [dict values $best] { lappend ::used_spares $inst }
    puts "eco: cluster of [[lindex [dict values $best] 0] getName] at [format %.1f [expr {$best_distance / $::dbu}]] um for $kinds"
    return $best
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set touched {}
set record {}
set changes {}

proc touch {net} {
    if {$net ne "NULL" && [lsearch $::touched $net] < 0} { lappend ::touched $net }
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

# dont_touch is lifted from the cell and nets for the edit alone
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    touch $old
    lappend ::changes [list [$inst getName] $pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
    foreach object $held { $object setDoNotTouch 1 }
}

# Spare: instance, function name, pin and net pairs
proc use_spare {inst function connections} {
    set words {}
    foreach {pin net} $connections {
        reconnect $inst $pin $net
        lappend words "$pin=[$net getName]"
    }
    lappend ::record [list [$inst getName] [master_of $inst] $function $words]
}

proc tie_net {tie} {
    set iterm [$tie findITerm [expr {[master_of $tie] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "tie cell [$tie getName] drives no net" }
    lappend ::record [list [$tie getName] [master_of $tie] \
        [expr {[master_of $tie] eq "sg13g2_tiehi" ? "constant_one" : "constant_zero"}] \
        [list "[[$iterm getMTerm] getName]=[$net getName]"]]
    return $net
}

# Weight: the bound. With sel = finish & surge,
#   bound_sel = sel & (q13 | q14 | q15) gates the quotient into bits 0 to 12,
#   bit 13 takes q13 | ~(q14 | q15),
# so a quotient under 0x2000 loads 0x2000 and any other loads unchanged.
set q13 [pin_net [find_instance "u_statistics.quotient\\\[13\\\]\$_DFFE_PP_"] Q]
set q14 [pin_net [find_instance "u_statistics.quotient\\\[14\\\]\$_DFFE_PP_"] Q]
set q15 [pin_net [find_instance "u_statistics.quotient\\\[15\\\]\$_DFFE_PP_"] Q]
lassign [dict get $weight_pins 13] gate13 quotient_pin13 select_pin13 polarity13
set select $select_true

set weight_gates {}
dict for {bit entry} $weight_pins { lappend weight_gates [lindex $entry 0] }
set weight_spares [nearest_cluster [centroid $weight_gates] {nor2_1 mux2_1 o21ai_1 inv_2 a21oi_1 inv_4 buf_4 tiehigh}]

set high_clear   [new_net eco_bound_high_clear]
set weight13_in  [new_net eco_weight13_in]
set high_sel_n   [new_net eco_bound_high_sel_n]
set high_sel     [new_net eco_bound_high_sel]
set bound_sel_n  [new_net eco_bound_sel_n]
set bound_sel    [new_net eco_bound_sel]
set one          [tie_net [dict get $weight_spares tiehigh]]

use_spare [dict get $weight_spares nor2_1]  bound_high_clear [list A $q14 B $q15 Y $high_clear]
use_spare [dict get $weight_spares mux2_1]  weight13_in      [list A0 $high_clear A1 $one S $q13 X $weight13_in]
use_spare [dict get $weight_spares o21ai_1] bound_high_sel_n [list A1 $q14 A2 $q15 B1 $select Y $high_sel_n]
use_spare [dict get $weight_spares inv_2]   bound_high_sel   [list A $high_sel_n Y $high_sel]
use_spare [dict get $weight_spares a21oi_1] bound_sel_n      [list A1 $q13 A2 $select B1 $high_sel Y $bound_sel_n]
use_spare [dict get $weight_spares inv_4]   bound_sel        [list A $bound_sel_n Y $bound_sel]

reconnect $gate13 $quotient_pin13 $weight13_in
# The true select pins keep the groups that release 1.1's buffers gave
# them: the lowest bit's group on the inverter, the others behind a spare buffer, so
# that no net drives more than the fanout limit of 8.
set groups [dict create]
for {set bit 0} {$bit <= 12} {incr bit} {
    lassign [dict get $weight_pins $bit] gate quotient_pin select_pin polarity
    if {$polarity eq "inverted"} {
        reconnect $gate $select_pin $bound_sel_n
    } else {
        dict lappend groups [[pin_net $gate $select_pin] getName] [list $gate $select_pin]
    }
}
set first_group [dict get $groups [lindex [dict keys $groups] 0]]
set other_pins {}
dict for {name pins} $groups {
    if {$pins ne $first_group} { lappend other_pins {*}$pins }
}
if {[llength $first_group] > 7 || [llength $other_pins] > 8} {
    fail "the true select pins fall in groups of [llength $first_group] and [llength $other_pins], over the fanout limit"
}
foreach pin $first_group { reconnect {*}$pin $bound_sel }
if {[llength $other_pins] > 0} {
    set bound_sel_copy [new_net eco_bound_sel_copy]
    use_spare [dict get $weight_spares buf_4] bound_sel_copy [list A $bound_sel X $bound_sel_copy]
    foreach pin $other_pins { reconnect {*}$pin $bound_sel_copy }
}

# Identifier: bit 0 drops the index 0 term, bit 1 takes it
set data0_spares [nearest_cluster [center $decode_gate] {tielow}]
set zero [tie_net [dict get $data0_spares tielow]]
reconnect $decode_gate $decode_pin $zero

set data1_spares [nearest_cluster [center $prdata1] {mux2_1 tiehigh}]
set data1_new    [new_net eco_identifier_bit1]
set one1         [tie_net [dict get $data1_spares tiehigh]]
use_spare [dict get $data1_spares mux2_1] identifier_bit1 [list A0 $data1_net A1 $one1 S $decode_net X $data1_new]
reconnect $prdata1 D $data1_new

# ----------------------------------------------------------------------------
# Record and patched design
# ----------------------------------------------------------------------------
set out [open $record_out w]
puts $out "# spares_used.txt : spare cells used by release 1.2, generated by make eco-record (eco/release_1_2/edit.tcl)"
puts $out [format "# %-22s %-17s %-19s %s" instance cell function connections]
foreach entry [lsort -unique $record] {
    lassign $entry name master function words
    puts $out [format "%-24s %-17s %-19s %s" $name $master $function [join $words " "]]
}
close $out

set out [open $changes_out w]
puts $out "# connections.txt : pins that release 1.2 moves to another net, generated by make eco-record (eco/release_1_2/edit.tcl)"
puts $out [format "# %-22s %-5s %-30s %s" instance pin "release 1.1 net" "release 1.2 net"]
foreach change $changes {
    puts $out [format "%-24s %-5s %-30s %s" {*}$change]
}
close $out

# Every touched net is routed again from nothing
set out [open $touched_out w]
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $out [$net getName]
}
close $out
puts "eco: [llength [lsort -unique $touched]] nets touched, [llength [lsort -unique $record]] spare cells used"

# DEF carries no dont_touch, so the objects that hold it are listed for the
# session that reads the routed DEF back
set out [open $held_out w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $out "instance [$inst getName]" }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { puts $out "net [$net getName]" }
}
close $out

write_db  [file rootname $patched_def].odb
write_def $patched_def
