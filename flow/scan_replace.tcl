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

write_stage 2_scan
