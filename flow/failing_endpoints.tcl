# ============================================================================
# failing_endpoints.tcl : every failing setup endpoint, one line each
# ============================================================================
# Reads LIBS, ODB, SPEF and SDC from the environment and writes one tab-
# separated line for each endpoint with negative setup slack: slack, start,
# end, launch and capture clock arrival, data arrival, cells on the path,
# worst slew and the cells of the path.

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) { source $sdc }

# The path objects give seconds
proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

set out [open $::env(OUT) w]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}] -unique_paths_to_endpoint]
foreach end $ends {
    set path   [$end path]
    set points [lreverse [$path pins]]
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [lindex $points end]]
    set from   [lsearch -exact [lmap pin $points {get_full_name $pin}] $start]
    set points [lrange $points [expr {max($from, 0)}] end]
    set cells {}
    set worst_slew 0.0
    foreach pin $points {
        set slew [get_property $pin slew_max_rise]
        set slew_fall [get_property $pin slew_max_fall]
        if {$slew_fall > $slew} { set slew $slew_fall }
        if {$slew > $worst_slew} { set worst_slew $slew }
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend cells [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    puts $out [join [list [ns [$end slack]] $start $finish \
        [ns [$end source_clk_latency]] [ns [$end target_clk_delay]] \
        [ns [$end data_arrival_time]] [llength $cells] [format %.3f $worst_slew] \
        [join $cells ,]] \t]
}
close $out
puts "endpoints: [llength $ends] failing"
