# ============================================================================
# tsf_top_160.shift.sdc
# Top constraints, scan shift on the test clock, 160 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The test clock muxes at the southwest corner drive the core and APB trees
# from tck.
create_clock -name tck -period 50.0 [get_ports tck]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The core clock enters beside the chip's clock buffer.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load         0.020                          [all_outputs]

# ----------------------------------------------------------------------------
# Static controls
# ----------------------------------------------------------------------------

# Test mode and scan enable are held high for the whole shift, and every
# reset is held inactive so that no flop of a chain is cleared
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
set_case_analysis 1 [get_ports trst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

# TAP and scan data. tdo leaves on the falling edge, which the timer takes
# from its register.
set test_in  [get_ports {tms tdi scan_in[*]}]
set test_out [get_ports {tdo scan_out[*]}]
set_input_delay  {*}$test -max 22.0 $test_in
set_input_delay  {*}$test -min 0.0  $test_in
set_output_delay {*}$test -max 22.0 $test_out
set_output_delay {*}$test -min 0.0  $test_out

# Functional ports
# The tester holds the functional inputs and masks the functional outputs
# during shift, so these ports get a nominal budget and are left untimed.
set functional_in  [get_ports {clu*_data[*] clu*_valid seg_tready paddr[*] psel penable pwrite pwdata[*]}]
set functional_out [get_ports {clu*_ready seg_tdata[*] seg_tvalid seg_tlast prdata[*] pready pslverr}]
set_input_delay  {*}$test -max 22.0 $functional_in
set_input_delay  {*}$test -min 0.0  $functional_in
set_output_delay {*}$test -max 22.0 $functional_out
set_output_delay {*}$test -min 0.0  $functional_out
set_false_path -from $functional_in
set_false_path -to   $functional_out
