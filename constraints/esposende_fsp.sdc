# ============================================================================
# esposende_fsp.sdc : top-level constraints shared by both modes
# ============================================================================
# The mode file sets sdc_mode to func or shift before it sources this one.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] main_period.sdc]

if {$sdc_mode eq "shift"} {
    set main_period 40.0
    set apb_period  40.0
} else {
    set main_period $main_period_ns
    set apb_period  20.0
}

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 0.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    # Shift holds test mode on, so resets act directly and gates open
    set_case_analysis 1 [get_ports scan_mode]
    # Shift holds the scan enable on, so every flip-flop loads its chain
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional use holds test mode off
    set_case_analysis 0 [get_ports scan_mode]
    # Functional use holds the scan enable off. A layout flow may set
    # fsp_scan_free to leave it free, so that repair also fixes hold on the
    # shift paths.
    if {![info exists ::fsp_scan_free]} {
        set_case_analysis 0 [get_ports scan_en]
    } else {
        # Both modes hold scan_en constant, so its paths have no setup check
        # in either; the flow repairs only their hold.
        set_false_path -setup -from [get_ports scan_en]
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Loads are the wire to the neighbour's input buffer at 0.173 fF/um, plus
# 3.5 fF of pin: 100 um to the estimator on the west, 1,000 um to the memory
# fabric and the APB bridge on the north, 500 um to the status and test
# logic on the east.
if {![info exists ::fsp_no_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_pclk}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.021 [get_ports px_ready]
set_load 0.177 [get_ports {m_axi_* apb_*} -filter "direction == output"]
set_load 0.090 [get_ports {status_* scan_out*}]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the registers of its
# clock.
source /opt/signoff/sdc.tcl
set main_outside [at_mean_arrival clk]
set apb_outside  [at_mean_arrival apb_pclk]

# Pixel stream
set_input_delay  {*}$main_outside -max 2.7 [get_ports {px_valid px_bmode* px_power* px_sof px_eol}]
set_input_delay  {*}$main_outside -min 0.0 [get_ports {px_valid px_bmode* px_power* px_sof px_eol}]
set_output_delay {*}$main_outside -max 2.7 [get_ports px_ready]
set_output_delay {*}$main_outside -min 0.0 [get_ports px_ready]

# AXI4 master
set_input_delay  {*}$main_outside -max 3.6 [get_ports m_axi_* -filter "direction == input"]
set_input_delay  {*}$main_outside -min 0.0 [get_ports m_axi_* -filter "direction == input"]
set_output_delay {*}$main_outside -max 3.6 [get_ports m_axi_* -filter "direction == output"]
set_output_delay {*}$main_outside -min 0.0 [get_ports m_axi_* -filter "direction == output"]

# Status
set_output_delay {*}$main_outside -max 3.0 [get_ports status_*]
set_output_delay {*}$main_outside -min 0.0 [get_ports status_*]

# APB4
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_input_delay  {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0  [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan, chains 0 to 3 on clk and chain 4 on apb_pclk
if {$sdc_mode eq "shift"} {
    set test_budget 10.0
} else {
    set test_budget 2.75
}
set main_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$main_outside -max $test_budget $main_scan_in
set_input_delay  {*}$main_outside -min 0.0          $main_scan_in
set_output_delay {*}$main_outside -max $test_budget $main_scan_out
set_output_delay {*}$main_outside -min 0.0          $main_scan_out
set_input_delay  {*}$apb_outside  -max $test_budget [get_ports scan_in[4]]
set_input_delay  {*}$apb_outside  -min 0.0          [get_ports scan_in[4]]
set_output_delay {*}$apb_outside  -max $test_budget [get_ports scan_out[4]]
set_output_delay {*}$apb_outside  -min 0.0          [get_ports scan_out[4]]

# Test inputs, which reach both domains
set_input_delay {*}$main_outside -max $test_budget            [get_ports {scan_mode scan_en}]
set_input_delay {*}$main_outside -min 0.0                     [get_ports {scan_mode scan_en}]
set_input_delay {*}$apb_outside  -max $test_budget -add_delay [get_ports {scan_mode scan_en}]
set_input_delay {*}$apb_outside  -min 0.0          -add_delay [get_ports {scan_mode scan_en}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift" || [info exists ::fsp_scan_free]} {
    # Test mode bypasses both synchronizers, so the tester's resets are timed
    # like data, for recovery and removal. A layout flow that leaves scan_en
    # free times them so too, so that removal at the synchronizers, which
    # only shift checks, is repaired.
    set_input_delay {*}$main_outside -max $test_budget [get_ports rst_n]
    set_input_delay {*}$main_outside -min 0.0          [get_ports rst_n]
    set_input_delay {*}$apb_outside  -max $test_budget [get_ports apb_presetn]
    set_input_delay {*}$apb_outside  -min 0.0          [get_ports apb_presetn]
    if {$sdc_mode eq "func"} {
        # With test mode off, rst_n also reaches the status copy's
        # synchronizer on apb_pclk as data, which functional timing bounds
        # from the port. Its test delay counts from clk and means nothing
        # there.
        set_false_path -from [get_ports rst_n] -to [get_clocks apb_pclk]
    }
} else {
    # Both resets are asserted asynchronously and released through a
    # two-stage synchronizer, so each keeps only a bound of one period of its
    # own clock and no removal check. rst_n also reaches the status copy's
    # synchronizer on apb_pclk as data, which the same bound covers.
    set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_presetn]
    set_false_path -hold -from [get_ports apb_presetn]
}

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# clk and apb_pclk are asynchronous and meet only in the register file's
# four-phase handshakes. A receiver samples the holding registers no earlier
# than two of its own edges after the request, so bounding every crossing
# path to one functional main period, in both modes, keeps the payload
# settled before it is sampled.
set_max_delay $main_period_ns -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_max_delay $main_period_ns -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk]      -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
