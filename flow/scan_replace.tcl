# ============================================================================
# scan_replace.tcl : plain flip-flops swapped for scan flip-flops
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# The swap is made in the database, before the grid, because the router's
# own scan replacement fails on this kit once the grid exists. Each flop
# keeps its name and nets; SCE goes to the scan enable, SCD waits for the
# chains.
set enable [[$block findBTerm $scan_enable] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_masters $master_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster [dict get $scan_masters $master_name]]
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $connections {
        [$flop findITerm $term] connect $net
    }
    [$flop findITerm SCE] connect $enable
    dict incr swapped [$scan_master getName]
}

dict for {master count} $swapped {
    puts [format "scan: %6d x %s" $count $master]
}
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] is still a plain flop"
    }
}

# Clock gates
# Gates that synthesis inferred have their test enable tied low, which would
# stop the clock of their registers during shift. Each such SCE is moved to
# scan_mode, as the gates of the RTL have it.
set test_mode [[$block findBTerm $scan_mode_port] getNet]
set opened 0
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL" || [lsearch -exact [dict values $scan_masters] [[$inst getMaster] getName]] >= 0} {
        continue
    }
    set net [$sce getNet]
    if {$net ne "NULL" && $net eq $test_mode} {
        continue
    }
    set driver NULL
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
    }
    if {$net ne "NULL" && ($driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]])} {
        error "scan: clock gate [$inst getName] has its test enable on [$net getName]"
    }
    if {$net ne "NULL"} {
        $sce disconnect
    }
    $sce connect $test_mode
    incr opened
}
puts [format "scan: %6d clock gates moved to %s" $opened $scan_mode_port]

# Tie cells left without a load
remove_idle_ties

write_stage 2_scan
