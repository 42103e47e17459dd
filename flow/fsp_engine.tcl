# ============================================================================
# fsp_engine.tcl : layout settings of the partition, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set block_lefs     {}
set block_libs     {}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization is the standard cells' area, with every flip-flop at the area
# of its scan replacement, over the core area open to them.
set utilization       0.66

# The core keeps release 1.2's width, so the pins keep their places along
# the north edge, and release 1.4's channels bring the height down to 66%.
set frozen_core_width 1590.24
set site_width        0.48
set row_height        3.78
set die_margin_x      4.80
set die_margin_y      3.78
set macro_halo        3.78
set pin_side_halo     7.56

# SRAM rows, from the south edge up: row, channel below it (0 for a row back
# to back with the one below), and its SRAMs with instance pattern,
# orientation and place (west or east edge, or the offset from the core's
# west edge). MX turns the pin edge up, R0 keeps it at the bottom. The blend
# band runs the whole width between the persist row and the power SRAM; the
# window channel between window_b and window_a opens into the SAD array, and
# the template faces it from the north edge.
set sram_rows {
    persist   0.0     {persist_0 *u_sram_persist_0* MX west  persist_1 *u_sram_persist_1* MX east}
    power     210.08  {power     *u_sram_power*     R0 west}
    window_b  0.0     {window_b  *u_sram_window_b*  MX west}
    north     140.44  {window_a  *u_sram_window_a*  R0 west  template  *u_sram_template*  R0 800.16}
}
set top_channel       0.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All pins lie in one segment of the north edge, from its east end going
# west in the order below, alternating between the two vertical layers.
set pin_layers      {Metal4 Metal2}
set pin_pitch       0.96
set pin_east_offset 9.60
set pin_order {
    clk rst_n
    r_valid r_data
    ar_valid ar_ready ar_addr ar_len ar_narrow
    aw_valid aw_ready aw_addr
    w_valid w_ready w_data w_last
    b_valid done_valid
    job_valid job_bx job_by
    cfg_first cfg_parity cfg_bmode_cur cfg_bmode_prev cfg_width cfg_height
    cfg_base cfg_alpha cfg_weight
    scan_mode scan_en scan_in scan_out
}

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------
set track_pitch_x   0.48
set track_pitch_y   0.42
set signal_layers   Metal2-Metal5
set max_signal_layer Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_masters {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable       scan_en
set scan_mode_port    scan_mode
set scan_strip_height 30.24
set sync_first_stage  *stage_1*

# Chains of each clock: scan input, scan output, blocks passed through
set scan_clocks {
    clk {
        {scan_in[0] scan_out[0] {}}
        {scan_in[1] scan_out[1] {}}
        {scan_in[2] scan_out[2] {}}
        {scan_in[3] scan_out[3] {}}
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_pin_layers   {TopMetal1}
set top_supply_layer  TopMetal1
set rail_width        0.44
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set strap_tm1_offset  13.6
set sram_m5_width     2.0
set sram_m5_pitch     15.0
set sram_m5_offset    4.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set groute_adjustments {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_timing_driven 1

# SRAM read data takes up to 5.44 ns from the clock with the derate, so the
# SRAMs are clocked ahead of the registers, by more than the 0.77 ns that
# the read path of release 1.4's layout missed the 5.555-ns period by.
set sram_clock_advance 0.9
set sram_clock_reach   900.0
set sram_clock_step    0.08
set sram_clock_trim    1.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of the mix below take about 1% of the standard-cell area, and
# more are added while a register lies over the reach from every cluster,
# first at the planned places and then, at most spare_added_limit of them,
# at the farthest register of the legal placement.
set spare_mix {
    sg13g2_inv_2     1
    sg13g2_inv_4     1
    sg13g2_buf_2     1
    sg13g2_buf_4     1
    sg13g2_nand2_1   1
    sg13g2_nor2_1    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_sdfrbp_1  1
}
set spare_share       0.01
set spare_reach       145.0
set spare_clock       clk
set spare_limit       150.0
set spare_added_limit 6
# Spares stay free until the clock tree stands (specification, section 8.7).
set spare_hold_early  0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.72
set timing_driven     1
set port_input_cell     sg13g2_buf_1
set port_output_cell    sg13g2_buf_1
set place_repair_timing 1
set keep_port_buffers   0

# Repair keeps no slack, capacitance or slew in hand: the routed database is
# repaired on wires extracted at sign-off's corners.
set setup_margin      0.0
set repair_margin     0
set eco_setup_margin  0.05

# With no margin the ECO rounds stopped at +0.015 ns once the spares were in,
# which sign-off read as +0.013 ns against release 1.0's +0.053 ns. They
# keep release 1.0's sign-off slack in hand instead.
