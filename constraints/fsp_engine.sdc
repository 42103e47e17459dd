# ============================================================================
# fsp_engine.sdc : partition constraints shared by both modes
# ============================================================================
# The mode file sets sdc_mode to func or shift before it sources this one.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] main_period.sdc]

if {$sdc_mode eq "shift"} {
    set clock_period 40.0
} else {
    set clock_period $main_period_ns
}

create_clock -name clk -period $clock_period [get_ports clk]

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
# The top's fan-out registers and repair buffers drive every input, and each
# output sees at most 100 um of wire to a top register beside the pin segment.
# A flow that writes timing views sets fsp_no_drivers first, because a
# driving cell would then be counted into every arc of the view.
if {![info exists ::fsp_no_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
}
set_load 0.021 [all_outputs]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every budget counts from the mean clock arrival at the partition's
# registers, as derived in the partition budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Block descriptor, frame constants and AXI4 share
set data_inputs [get_ports {job_* ar_ready r_valid r_data* aw_ready w_ready b_valid}]
set_input_delay {*}$outside -max 3.3 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs

# The frame constants come from one context register in the band for all
# four engines, so they get a larger outside share.
set_input_delay {*}$outside -max 4.3 [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

set data_outputs [get_ports {ar_valid ar_addr* ar_len* ar_narrow aw_valid aw_addr* w_valid w_data* w_last done_valid}]
set_output_delay {*}$outside -max 3.3   $data_outputs
set_output_delay {*}$outside -min -0.15 $data_outputs

# Scan
# The top drives each partition's scan_in from its own port, half a period
# or 10 ns outside, across the band, and in shift its rst_n likewise, since
# test mode bypasses the synchronizer.
if {$sdc_mode eq "shift"} {
    set scan_budget  15.0
    set reset_budget 15.0
} else {
    set scan_budget  4.2
    set reset_budget 2.5
}

# Synchronized reset from the top, checked for recovery and removal
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0           [get_ports rst_n]

set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0          [get_ports {scan_in* scan_en scan_mode}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min -0.15        [get_ports scan_out*]
