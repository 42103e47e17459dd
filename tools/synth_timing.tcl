# ============================================================================
# synth_timing.tcl : slow-corner timing of a synthesized netlist
# ============================================================================

set top     $::env(TOP)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The partition's own netlist stands in for its view at the top
foreach file $::env(NETLISTS) {
    read_verilog $file
}
link_design $top

read_sdc $::env(SDC)

# Ideal clocks and no wires: cell delays and pin loads only
report_checks -path_delay max -group_path_count 10 -format end -digits 3
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_wns -digits 3
report_tns -digits 3
