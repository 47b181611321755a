# ============================================================================
# tsf_slice_160.func.sdc
# Slice constraints, functional mode, 160 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 6.25 [get_ports clk]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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

# Test mode and scan enable are tied low in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and is released by the slice's own synchronizer.
# The bound keeps its route short, and a hold check has no meaning for it.
set_max_delay  3.125 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                      -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port is a register at both ends, so each side takes half the
# period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Distributor
set distributor_in  [get_ports {clu_data[*] clu_pend clu_valid}]
set distributor_out [get_ports {clu_ready win_open win_row[*] win_pad[*] win_mark}]
set_input_delay  {*}$outside -max 3.125 $distributor_in
set_input_delay  {*}$outside -min 0.0  $distributor_in
set_output_delay {*}$outside -max 3.125 $distributor_out
set_output_delay {*}$outside -min 0.0  $distributor_out

# Merger
set merger_in  [get_ports seg_ready]
set merger_out [get_ports {seg_data[*] seg_valid}]
set_input_delay  {*}$outside -max 3.125 $merger_in
set_input_delay  {*}$outside -min 0.0  $merger_in
set_output_delay {*}$outside -max 3.125 $merger_out
set_output_delay {*}$outside -min 0.0  $merger_out

# Configuration and events
set config_in  [get_ports {cfg_min_hits[*] cfg_tol_x[*] cfg_tol_t[*]}]
set events_out [get_ports {evt_stored evt_dropped evt_segment evt_window idle}]
set_input_delay  {*}$outside -max 3.125 $config_in
set_input_delay  {*}$outside -min 0.0  $config_in
set_output_delay {*}$outside -max 3.125 $events_out
set_output_delay {*}$outside -min 0.0  $events_out

# Memory BIST
set bist_in  [get_ports {bist_en bist_men bist_wen bist_ren bist_portb bist_data bist_addr[*]}]
set bist_out [get_ports {bist_fail[*]}]
set_input_delay  {*}$outside -max 3.125 $bist_in
set_input_delay  {*}$outside -min 0.0  $bist_in
set_output_delay {*}$outside -max 3.125 $bist_out
set_output_delay {*}$outside -min 0.0  $bist_out

# Scan
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 3.125 $scan_inputs
set_input_delay  {*}$outside -min 0.0  $scan_inputs
set_output_delay {*}$outside -max 3.125 $scan_outputs
set_output_delay {*}$outside -min 0.0  $scan_outputs
