# ============================================================================
# route.tcl : route the touched nets, every other wire held
# ============================================================================

source [file dirname [file normalize [info script]]]/../../flow/load.tcl

set patched_def $::env(ECO_PATCHED_DEF)
set touched_in  $::env(ECO_TOUCHED)
set routed_def  $::env(ECO_ROUTED_DEF)

# The router moves the wires of neighbouring nets to make way, whatever
# their wire type, so this session reads the patched design from DEF and
# turns every other routed net into a special net with its own shapes. The
# router then sees them as fixed metal, and the routes of the touched nets
# alone are taken from its result.
read_physical
read_def $patched_def
set block [ord::get_db_block]

set source [open $touched_in]
set touched [split [string trim [read $source]] \n]
close $source
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        puts "eco: FAIL  touched net $name is not in the patched design"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held   0
set shapes 0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $touched [$net getName]] >= 0} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }

    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "eco: $held nets held as fixed metal, $shapes shapes"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
read_libraries slow
set_layout_rules
global_route -allow_congestion
detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    $max_signal_layer \
    -output_drc           [file rootname $routed_def]_drc.rpt \
    -bridge_antennas \
    -no_timing \
    -verbose              1

# Only the touched nets leave this session
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def $routed_def
