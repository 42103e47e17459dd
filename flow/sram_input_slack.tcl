# ============================================================================
# sram_input_slack.tcl : worst setup slack of each SRAM input class
# ============================================================================
# Reads LIBS, ODB, SPEF and SDC from the environment. Clock, test and delay
# pins are left out.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) { source $sdc }

# Worst slack by pin class
set worst [dict create]
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        regsub {\[.*} [get_property $pin lib_pin_name] {} class
        if {[string match *CLK $class] || [string match *BIST* $class] || [string match *DLY $class]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
        }
    }
}

dict for {class slack} $worst {
    puts [format "sram-pin %-10s worst setup slack %.3f" $class $slack]
}
