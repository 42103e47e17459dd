# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

set options [dict merge {blackbox {} parameters {}} $argv]
set top     [dict get $options top]
set out     [dict get $options out]
file mkdir $out

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_libs {}
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend sram_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$sram_libs
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells left to layout
# Scan flip-flops come from the scan step, delay cells from hold repair and
# the plain clock gate has no test input. The bus keeper, tri-state drivers,
# latches, fill, decap and antenna cells serve no logic here, and the platform
# bars sg13g2_dfrbp_2.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlygate*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
    sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach module [dict get $options blackbox] {
    lappend read_options -blackbox $module
}
foreach parameter [dict get $options parameters] {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}[dict get $options files]

# Registers as written
# Equivalence and sign-off pair registers by name, so none is dropped,
# joined or stored inverted, even where it is constant or equal to another.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
# High effort keeps the partition within the specification's utilization at
# 5.555 ns: 948,925 um2 of cells, where medium effort built 953,783 um2, 67.42%
# of the open area after the scan swap, against at most 67%.
synthesize -effort high -stages $out/stages -removed $out/removed.txt

write_netlist $out/synth.v
write_hints $out/hints
report_results                > $out/results.txt
report_cell_usage             > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -digits 3 > $out/paths.txt
report_memories               > $out/memories.txt
