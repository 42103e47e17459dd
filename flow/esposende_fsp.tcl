# ============================================================================
# esposende_fsp.tcl : layout settings of the top level, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sram_masters {
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set block_lefs     [list $::env(VIEWS_DIR)/fsp_engine.lef]
set block_libs     [list $::env(VIEWS_DIR)/fsp_engine_CORNER.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_width        0.48
set row_height        3.78
set die_margin_x      2.88
set die_margin_y      3.78
set port_strip        15.12
set channel_width     39.84
set band_density      0.70
set band_min_height   302.40

# Pins of release 1.4's routed top, on its die of 3,245.28 x 2,044.98 um
# with the band from y = 839.16 um
set pin_record_file    $flow_dir/pins/esposende_fsp.txt
set pin_record_outline {3245.28 2044.98 839.16}
set macro_halo        3.78
set pin_side_halo     7.56

# Rows between the facing pin strips of the histogram SRAMs
set hist_channel      52.92

# Partitions: instance, orientation, row, column. Each orientation turns the
# partition's pin segment to the die's centre line, facing the band.
set engines {
    u_engine0  MX    north  west
    u_engine1  R180  north  east
    u_engine2  R0    south  west
    u_engine3  MY    south  east
}

# SRAMs of the band: name, instance pattern, orientation, offset of the west
# edge from the die's centre, band edge. The histogram pair is stacked with
# the pins facing each other; the line buffer sits west of the centre.
set macros {
    line    *u_sram_line*    R0  -1320.0  top
    hist_0  *u_sram_hist_0*  R0    360.0  top
    hist_1  *u_sram_hist_1*  MX    360.0  bottom
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# AXI4, APB, clock and reset on the north edge about the centre line, the
# pixel stream on the west and status and test on the east, both within the
# band.
set north_pins      {m_axi_* apb_* clk rst_n}
set west_pins       {px_*}
set east_pins       {status_* scan_*}
set north_pin_span  2200.0
set north_pin_layer TopMetal1
set side_pin_layer  Metal3

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------
set track_pitch_x    0.48
set track_pitch_y    0.42
set signal_layers    Metal2-TopMetal1
set max_signal_layer TopMetal1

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

# The main reset synchronizer stands in the middle of the partitions' rst_n
# pins. Its output has 2.5 ns of each partition's rst_n budget in func mode,
# while its input from the rst_n port has the whole period: pulled to the
# port on the north edge, its output took up to 3.37 ns to reach the pins.
set reset_sync_cells {u_reset_main.stage_1* u_reset_main.stage_2*}
set reset_sync_pin   rst_n
set reset_branch_cell sg13g2_buf_8

# Chains of each clock: scan input, scan output, blocks passed through.
# Chain c passes the four chains of engine c and then a quarter of the clk
# registers; chain 4 holds the apb_pclk registers.
set scan_clocks {
    clk {
        {scan_in[0] scan_out[0] {u_engine0 4}}
        {scan_in[1] scan_out[1] {u_engine1 4}}
        {scan_in[2] scan_out[2] {u_engine2 4}}
        {scan_in[3] scan_out[3] {u_engine3 4}}
    }
    apb_pclk {
        {scan_in[4] scan_out[4] {}}
    }
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set grid_pin_layers   {TopMetal2}
set top_supply_layer  TopMetal2
set rail_width        0.44
set strap_tm1_width   2.2
set strap_tm1_pitch   75.6
set strap_tm1_offset  13.6
set strap_tm2_width   4.0
set strap_tm2_pitch   80.0
set strap_tm2_offset  20.0
set sram_m5_width     2.0
set sram_m5_pitch     15.0
set sram_m5_offset    4.0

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
# Spares are held in place from their first legal placement on.
set spare_hold_early  1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density     0.72
set timing_driven     1
set place_repair_timing 1
set keep_port_buffers   1

# The kept port buffers drive the wire beyond the pin: 0.177 pF on the
# AXI4 and APB outputs, which a buf_1 drove at 1.12 ns of slew.
set port_input_cell     sg13g2_buf_4
set port_output_cell    sg13g2_buf_8

# Of the north inputs, the AXI4 ready and valid handshakes alone have logic
# ahead of their registers, and each fans out across the band, so their
# buffers are the strongest.
set port_handshake_inputs {m_axi_awready m_axi_wready m_axi_arready m_axi_rvalid m_axi_bvalid}
set port_handshake_cell   sg13g2_buf_16

# The W channel's output buffers sit beside their port registers
set port_buffers_at_registers {m_axi_wdata* m_axi_wlast m_axi_wvalid}

# Three rows along the north edge stay empty for the wires of its 392 pins.
# Filled with port registers and repair buffers at the 5.555-ns period, the
# strip overflowed global routing with 26 to 93 gcell edges short of tracks.
set north_pin_keepout   11.34


# Repair keeps no slack, capacitance or slew in hand: the routed database is
# repaired on wires extracted at sign-off's corners.
set setup_margin      0.0
set repair_margin     0

# The routed top's port paths count from the mean register arrival, which
# sign-off takes over a different set of clock pins: it read the AXI4 ready
# inputs 0.020 ns worse than the flow on the same wires. The ECO stage keeps
# that much in hand above release 1.0's slack in the flow (+0.088 ns), so
# the spares spend none of it.
set eco_setup_margin  0.11

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set groute_adjustments {Metal2 0.65 Metal3 0.50 Metal4-Metal5 0.15}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Mean register arrival behind the partition's clk pin at the slow corner,
# as the partition's views stage measured it, and the buffer that delays
# the pin
set block_masters    {fsp_engine}
source $::env(VIEWS_DIR)/fsp_engine_insertion_slow.tcl
set block_delay_cell sg13g2_buf_4
set block_step       0.08

# The tree is built for skew alone. Built against the data paths on release
# 1.4's die, it spent 0.7 mW more of the workload's power on strong buffers
# along the north port strip, whose registers are clocked in every cycle.
# The SRAMs are clocked ahead of the registers, as in the partition.
set cts_timing_driven 0
set sram_clock_advance 0.9
set sram_clock_reach   350.0
set sram_clock_step    0.08
set sram_clock_trim    1.0

# The W channel's port registers take the W ready input through their next
# value and drive the data pins beside their output buffers, so the slack of
# the first path is the smaller and they are clocked late.
set late_port_registers      {u_axi_master.m_axi_wdata* u_axi_master.m_axi_wlast* u_axi_master.m_axi_wvalid*}
set port_register_lag        0.18
set port_register_step       0.15
set port_register_delay_cell sg13g2_buf_2
