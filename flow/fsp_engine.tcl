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
set utilization       0.66
set site_width        0.48
set row_height        3.78
set die_margin_x      4.80
set die_margin_y      3.78
# Corridors joining the north and blend bands at the east and west ends.
# With the east one alone, global routing left 17% of the partition over
# capacity; with a second one at the west end, kept free of blockages, it
# routed within capacity.
set corridor_width      70.0
set west_corridor_width 70.08
set macro_gap_x       4.80
set macro_gap_back    3.78
set macro_halo        3.78
set pin_side_halo     7.56

# The blend band between the power row and persist_1 is sized for the
# blend logic at this density. Space left in it draws the SAD array's cells
# under the SRAM rows, whose nets then have only the corridors.
set blend_density     0.50

# Macros, north to south: instance pattern, orientation, row, column.
# MX turns the pin edge up, R0 keeps it at the bottom.
set macros {
    template   *u_sram_template*   R0  north    corner
    window_a   *u_sram_window_a*   MX  window   west
    window_b   *u_sram_window_b*   MX  window   east
    power      *u_sram_power*      R0  back     west
    persist_0  *u_sram_persist_0*  R0  back     east
    persist_1  *u_sram_persist_1*  MX  south    east
}

# Blend band
# These units' registers, the logic that feeds them alone and the clock
# gates that clock them alone set the blend band's area.
set blend_units {u_blend.* u_write_back.* u_sram_power.* u_sram_persist_0.* u_sram_persist_1.*}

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
# Placement
# ----------------------------------------------------------------------------
set place_density     0.72
set timing_driven     1
set place_repair_timing 1
set keep_port_buffers   0

# Slack, capacitance and slew that repair after the tree keeps in hand.
# The flow extracts with the kit's nominal rules, and sign-off's slow corner
# with its maximum RC, about 11% higher: a path at +0.145 ns here missed by
# 0.144 ns there, and a net at 290 fF reached 305 fF against 300 fF.
set setup_margin      0.3
set repair_margin     10
