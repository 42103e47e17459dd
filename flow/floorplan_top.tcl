# ============================================================================
# floorplan_top.tcl : die, partition rows, band SRAMs and pins of the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_physical
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Area of the top's own cells with scan flops
# ----------------------------------------------------------------------------
set cell_area 0.0
set sram_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fsp_engine"} {
        continue
    }
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_masters [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_masters [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
    }
}

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# Two rows of partitions with the band between them, a channel between the
# west and east partition of each row and the port strip on the north edge.
# The band is tall enough for the stacked histogram SRAMs and for the top's
# cells at the band density, which counts the cells' area over the band's
# area open to them.
foreach {name orient row column} $engines {
    dict set engine_inst $name [$block findInst $name]
}
lassign [inst_size [dict get $engine_inst u_engine0]] engine_w engine_h

foreach {name pattern orient offset edge} $macros {
    dict set macro_inst $name [find_macro $pattern]
}
lassign [inst_size [dict get $macro_inst hist_0]] hist_w hist_h

set keep_out_area 0.0
foreach {name pattern orient offset edge} $macros {
    lassign [inst_size [dict get $macro_inst $name]] width height
    set keep_out_area [expr {$keep_out_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo + $pin_side_halo)}]
}
set die_w   [expr {2 * $die_margin_x + 2 * $engine_w + $channel_width}]
set stack_h [expr {2 * ($hist_h + $macro_halo + $pin_side_halo) + $hist_channel}]
set area_h  [expr {(($cell_area + $scan_area) / $band_density + $keep_out_area) / ($die_w - 2 * $die_margin_x)}]
set band_h  [expr {ceil(max($band_min_height, $stack_h, $area_h) / $row_height) * $row_height}]

set core_h  [expr {ceil((2 * $engine_h + $band_h + $port_strip) / $row_height) * $row_height}]
set die_h   [expr {$core_h + 2 * $die_margin_y}]

puts [format "floorplan: top cells %.0f um2, scan %.0f um2, SRAMs %.0f um2" $cell_area $scan_area $sram_area]
puts [format "floorplan: partition %.2f x %.2f um, band %.2f um (stack %.2f, area %.2f)" \
    $engine_w $engine_h $band_h $stack_h $area_h]
set band_open [expr {$band_h * ($die_w - 2 * $die_margin_x) - $keep_out_area}]
puts [format "floorplan: band density %.2f%% (cells %.0f um2 of %.0f um2 open)" \
    [expr {100.0 * ($cell_area + $scan_area) / $band_open}] [expr {$cell_area + $scan_area}] $band_open]
puts [format "floorplan: die %.2f x %.2f um = %.3f mm2, aspect %.2f" \
    $die_w $die_h [expr {$die_w * $die_h * 1e-6}] [expr {$die_w / $die_h}]]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$die_w - $die_margin_x}]
set core_y1 [expr {$die_h - $die_margin_y}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_layout_rules

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set row_y [dict create \
    south $core_y0 \
    north [expr {$core_y1 - $port_strip - $engine_h}]]
set column_x [dict create \
    west $core_x0 \
    east [expr {$core_x0 + $engine_w + $channel_width}]]
foreach {name orient row column} $engines {
    place_macro -macro_name $name -orientation $orient -exact \
        -location [list [dict get $column_x $column] [dict get $row_y $row]]
    [dict get $engine_inst $name] setPlacementStatus FIRM
}
set band_y0 [expr {$core_y0 + $engine_h}]
set band_y1 [dict get $row_y north]
puts [format "floorplan: band from y = %.2f to %.2f um" $band_y0 $band_y1]

# Band SRAMs
set centre_x [expr {$die_w / 2.0}]
foreach {name pattern orient offset edge} $macros {
    set inst [dict get $macro_inst $name]
    lassign [inst_size $inst] width height
    set x [expr {$core_x0 + [snap [expr {$centre_x + $offset - $core_x0}] $site_width]}]
    if {$edge eq "top"} {
        set y [expr {$band_y0 + [snap [expr {$band_y1 - $band_y0 - $macro_halo - $height}] $row_height]}]
    } else {
        set y [expr {$band_y0 + [snap [expr {$macro_halo + $row_height - 0.01}] $row_height]}]
    }
    place_macro -macro_name [$inst getName] -orientation $orient -exact -location [list $x $y]
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows are cut under the partitions and around the SRAMs, since the kit
# needs no tap cells. The channels between partitions carry routing and top
# power only.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {name pattern orient offset edge} $macros {
    lassign [inst_box [dict get $macro_inst $name]] x0 y0 x1 y1
    if {$orient eq "R0"} {
        set y0 [expr {$y0 - $pin_side_halo}]
    } else {
        set y1 [expr {$y1 + $pin_side_halo}]
    }
    create_blockage -region [clip_to_core [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
}
foreach row {south north} {
    set y0 [dict get $row_y $row]
    create_blockage -region [list [expr {$core_x0 + $engine_w}] $y0 \
        [expr {$core_x0 + $engine_w + $channel_width}] [expr {$y0 + $engine_h}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pins_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set north_x0 [expr {$centre_x - $north_pin_span / 2.0}]
set north_x1 [expr {$centre_x + $north_pin_span / 2.0}]
set side_y0  [expr {$band_y0 + $row_height}]
set side_y1  [expr {$band_y1 - $row_height}]
set_io_pin_constraint -pin_names [pins_of $north_pins] -region top:$north_x0-$north_x1
set_io_pin_constraint -pin_names [pins_of $west_pins]  -region left:$side_y0-$side_y1
set_io_pin_constraint -pin_names [pins_of $east_pins]  -region right:$side_y0-$side_y1

# The grid's TopMetal1 straps end at the core's edge, closer to the north
# pins than the layer's spacing of 1.64 um, so the edge above each strap of
# either net stays free of pins.
set strap_clearance 3.0
set excludes {}
for {set x [expr {$core_x0 + $strap_tm1_offset}]} {$x < $core_x1} {set x [expr {$x + $strap_tm1_pitch / 2.0}]} {
    lappend excludes -exclude [format "top:%.2f-%.2f" [expr {$x - $strap_clearance}] \
        [expr {$x + $strap_tm1_width + $strap_clearance}]]
}
# Pins from the record
# The placer's choice follows the netlist, so every pin is placed from the
# record of an earlier routed top. North pins keep their distance from the
# die's centre line, west and east pins their distance from the band's south
# edge, and each pin its edge, order, layer and shape.
if {[info exists pin_record_file]} {
    lassign $pin_record_outline record_w record_h record_band_y0
    set shift_x [expr {($die_w - $record_w) / 2.0}]
    set shift_band [expr {$band_y0 - $record_band_y0}]
    set tolerance 1.0
    set source [open $pin_record_file]
    set placed 0
    set edges [dict create north 0 west 0 east 0]
    foreach line [split [read $source] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "floorplan: pin $name of $pin_record_file is not a port"
        }
        if {abs($y + $height / 2.0 - $record_h) < $tolerance} {
            set edge north
            set x [expr {$x + $shift_x}]
            set y [expr {$y + $die_h - $record_h}]
        } elseif {abs($x - $width / 2.0) < $tolerance} {
            set edge west
            set y [expr {$y + $shift_band}]
        } elseif {abs($x + $width / 2.0 - $record_w) < $tolerance} {
            set edge east
            set x [expr {$x + $die_w - $record_w}]
            set y [expr {$y + $shift_band}]
        } else {
            error "floorplan: pin $name of $pin_record_file lies on no north, west or east edge"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict incr edges $edge
        incr placed
    }
    close $source
    puts [format "floorplan: pins moved by %.2f um along the north edge, %.2f um along the west and east edges" \
        $shift_x $shift_band]
    puts "floorplan: pins from the record by edge: $edges"
    set ports 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {$placed != $ports} {
        error "floorplan: $pin_record_file places $placed pins of $ports ports"
    }
    puts "floorplan: $placed pins placed from $pin_record_file"
} else {
    place_pins -ver_layers $north_pin_layer -hor_layers $side_pin_layer -min_distance 2 -min_distance_in_tracks \
        {*}$excludes
}

write_stage 1_floorplan
