# ============================================================================
# power_grid_engine.tcl : partition grid on Metal5 and TopMetal1
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage 2_scan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 run under TopMetal1 straps, which are the supply pins. Metal5
# straps parallel to the rails left channels that the grid could not join,
# so Metal5 carries supply over the SRAMs only. The TopMetal1 pitch leaves
# free tracks between the straps for the top's own nets over the partition.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' supplies run upright on Metal4, so Metal5 straps cross them
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width \
    -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_grid
