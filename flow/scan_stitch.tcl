# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after global placement. Each chain is a run of the
# serpentine order through the placed flops of one clock, so its hops stay
# short; a top chain also passes through the chains of its engine.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_[string map {/ _ . _} [[$iterm getInst] getName]]_q"
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# A scan output port is tied low in the RTL: its old driver goes, and the
# port joins the net of the chain's last output.
proc connect_port {bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        set driver [net_driver $old]
        if {$driver ne "NULL" && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by clock, in serpentine order
# ----------------------------------------------------------------------------
set scan_flop_masters [dict values $scan_masters]
set strip [expr {int($scan_strip_height * $dbu)}]
set by_clock [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_flop_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_clock [clock_of $inst] [list $row $key $inst]
}
dict for {clock flops} $by_clock {
    puts [format "scan: %6d flops on %s" [llength $flops] $clock]
    if {[lsearch -exact [dict keys $scan_clocks] $clock] < 0} {
        error "scan: flops on $clock, which no chain takes"
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Every clock's flops are cut into the chains listed for it in the level's
# settings. A top chain passes through its engine's chains first, so that its
# own flops come last. Each run of flops is turned so that its last flop is
# the one nearer the scan output, whose path to the port is timed in
# functional mode, and a chain that would end on a synchronizer's first
# stage swaps its last two flops.
proc distance_to_port {inst port} {
    lassign [$inst getLocation] x y
    set box [[lindex [$port getBPins] 0] getBBox]
    expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}
}

set stitched 0
dict for {clock chains} $scan_clocks {
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_clock $clock]]] {lindex $entry 2}]
    set count [llength $chains]
    set total [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $chains $index] chain_in chain_out blocks
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set out_port [$block findBTerm $chain_out]
        if {[llength $members] > 1 && [distance_to_port [lindex $members 0] $out_port] < [distance_to_port [lindex $members end] $out_port]} {
            set members [lreverse $members]
        }
        if {[llength $members] > 1 && [string match $sync_first_stage [[lindex $members end] getName]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set net [port_net $chain_in]
        foreach {instance chain_count} $blocks {
            set inst [$block findInst $instance]
            for {set chain 0} {$chain < $chain_count} {incr chain} {
                connect_input [$inst findITerm "scan_in\[$chain\]"] $net
                set net [output_net [$inst findITerm "scan_out\[$chain\]"]]
            }
        }
        foreach flop $members {
            connect_input [$flop findITerm SCD] $net
            set net [output_net [$flop findITerm Q]]
            incr stitched
        }
        connect_port [$block findBTerm $chain_out] $net
        puts [format "scan: chain %s to %s, %d flops%s" $chain_in $chain_out [llength $members] \
            [expr {$blocks eq {} ? "" : " and $blocks"}]]
    }
}

if {$stitched != [llength [concat {*}[dict values $by_clock]]]} {
    error "scan: $stitched flops stitched of [llength [concat {*}[dict values $by_clock]]]"
}

# Tie cells that held the scan inputs of the partitions
puts "scan: [remove_idle_ties] idle tie cells removed"
