# ============================================================================
# floorplan_engine.tcl : partition outline, SRAM rows and pin segment
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_physical
read_libraries slow
read_verilog $::env(NETLIST)
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Area of the netlist with scan flops
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_masters [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_masters [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $scan_master] - [master_area $master]}]
        incr flops
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width is set by two 256x64 SRAMs side by side and the corridors, and
# the height by the area at the target utilization.
foreach {name pattern orient row column} $macros {
    dict set macro_inst $name [find_macro $pattern]
}
lassign [inst_size [dict get $macro_inst template]] template_w template_h
lassign [inst_size [dict get $macro_inst window_a]] wide_w wide_h

set core_w [expr {ceil((2 * $wide_w + $macro_gap_x + $corridor_width + $west_corridor_width) / $site_width) * $site_width}]
set needed [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set rows   [expr {int(ceil($needed / $core_w / $row_height))}]
set core_h [expr {$rows * $row_height}]
set die_w  [expr {$core_w + 2 * $die_margin_x}]
set die_h  [expr {$core_h + 2 * $die_margin_y}]

puts [format "floorplan: cells %.0f um2, scan %.0f um2 (%d flops), macros %.0f um2" \
    $cell_area $scan_area $flops $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.2f%%" \
    $core_w $core_h $rows $die_w $die_h \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_w * $core_h)}]]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# The platform's tracks miss the cells' grid, so Metal1 to Metal5 take the
# site and row pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
set_layout_rules

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# North band on top, then the window row (pins up), the power and persist_0
# row back to back with it (pins down), the blend band, and persist_1 on the
# south edge (pins up). The blend band is as tall as its logic needs at the
# blend density, and the north band takes the rest of the height.
set blend_cells [blend_band_cells $blend_units]
set blend_area  0.0
foreach inst $blend_cells {
    set blend_area [expr {$blend_area + [master_area [$inst getMaster]]}]
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        set scan_master [$db findMaster [dict get $scan_masters [[$inst getMaster] getName]]]
        set blend_area [expr {$blend_area + [master_area $scan_master] - [master_area [$inst getMaster]]}]
    }
}
set persist_keep_out [expr {($wide_w + 2 * $macro_halo) * ($wide_h + $macro_halo + $pin_side_halo)}]
set blend_span [expr {($blend_area / $blend_density + $persist_keep_out) / $core_w + $pin_side_halo + 2 * $macro_halo}]
set back_y    [expr {$core_y0 + [snap [expr {max($blend_span, $wide_h + 4 * $pin_side_halo) + $row_height - 0.01}] $row_height]}]
set window_y  [expr {$back_y + [snap [expr {$wide_h + $macro_gap_back + $row_height - 0.01}] $row_height]}]
set north_h   [expr {$core_y1 - $window_y - $wide_h}]
puts [format "floorplan: blend logic %d cells, %.0f um2 with scan" [llength $blend_cells] $blend_area]

set row_y [dict create \
    north  [expr {$core_y0 + [snap [expr {$core_h - $template_h}] $row_height]}] \
    window $window_y \
    back   $back_y \
    south  $core_y0]
set column_x [dict create \
    corner $core_x0 \
    west [expr {$core_x0 + $west_corridor_width}] \
    east [expr {$core_x0 + $west_corridor_width + [snap [expr {$wide_w + $macro_gap_x}] $site_width]}]]

set blend_h [expr {$back_y - $core_y0 - $wide_h}]
puts [format "floorplan: north band %.2f um, blend band %.2f um between power row and persist_1" $north_h $blend_h]
if {$blend_h < 4 * $pin_side_halo} {
    error "floorplan: blend band of $blend_h um is too narrow for two facing pin edges"
}

foreach {name pattern orient row column} $macros {
    set inst [dict get $macro_inst $name]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [dict get $column_x $column] [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Every SRAM keeps a halo free of rows, and a wider strip on its pin edge is
# closed to cells so that the pins can be reached. The kit needs no tap
# cells, so the rows are only cut.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {name pattern orient row column} $macros {
    lassign [inst_box [dict get $macro_inst $name]] x0 y0 x1 y1
    if {$orient eq "R0"} {
        set y0 [expr {$y0 - $pin_side_halo}]
    } else {
        set y1 [expr {$y1 + $pin_side_halo}]
    }
    create_blockage -region [clip_to_core [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
        [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]]
}

# Corridors
# The corridors beside the SRAM rows carry the nets between the two bands;
# soft blockages keep the placer from filling them.
lassign [inst_box [dict get $macro_inst window_b]] wx0 wy0 wx1 wy1
lassign [inst_box [dict get $macro_inst persist_0]] px0 py0 px1 py1
create_blockage -soft -region [list [expr {$wx1 + $macro_halo}] $py0 $core_x1 $wy1]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_x [expr {$die_w - $pin_east_offset}]
set count 0
foreach port $pin_order {
    foreach bterm [port_bits $port] {
        set layer [lindex $pin_layers [expr {$count % [llength $pin_layers]}]]
        place_pin -pin_name [$bterm getName] -layer $layer \
            -location [list $pin_x $die_h] -force_to_die_boundary
        set pin_x [expr {$pin_x - $pin_pitch}]
        incr count
    }
}
if {$count != [llength [$block getBTerms]]} {
    error "floorplan: $count pins placed of [llength [$block getBTerms]] ports"
}
puts [format "floorplan: %d pins from x = %.2f to %.2f um on the north edge" \
    $count [expr {$die_w - $pin_east_offset}] [expr {$pin_x + $pin_pitch}]]

write_stage 1_floorplan
