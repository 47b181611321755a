# ============================================================================
# tsf_slice_160.shift.sdc
# Slice constraints, scan shift on the test clock, 160 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The top's test clock mux drives tck into the slice's clock port.
create_clock -name tck -period 50.0 [get_ports clk]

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

# The top drives every slice port through a buffer near the pin, and the
# clock through the last buffer of its tree.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_load         0.020                          [all_outputs]

# ----------------------------------------------------------------------------
# Static controls
# ----------------------------------------------------------------------------

# Test mode and scan enable are held high for the whole shift, and rst_n is
# held inactive so that no flop of a chain is cleared
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tck]

# Scan, half the test clock period on each side
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 25.0 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 25.0 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs

# Functional ports
# The scan enable steers every flop to its scan input, so nothing that these
# ports carry is captured in shift. They get the half period for form and are
# left untimed.
set functional_in  [get_ports {clu_data[*] clu_pend clu_valid seg_ready cfg_* bist_en bist_men bist_wen bist_ren bist_portb bist_data bist_addr[*]}]
set functional_out [get_ports {clu_ready win_* seg_data[*] seg_valid evt_* idle bist_fail[*]}]
set_input_delay  {*}$outside -max 25.0 $functional_in
set_input_delay  {*}$outside -min 0.0  $functional_in
set_output_delay {*}$outside -max 25.0 $functional_out
set_output_delay {*}$outside -min 0.0  $functional_out
set_false_path -from $functional_in
set_false_path -to   $functional_out
