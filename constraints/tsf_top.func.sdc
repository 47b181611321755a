# ============================================================================
# tsf_top.func.sdc
# Top constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 7.299 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]
create_clock -name tck  -period 50.0  [get_ports tck]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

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

# Test mode and scan enable are tied low in functional operation, so the
# test clock muxes pass clk and pclk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The APB bridge hands each access to the core by a four-phase handshake on
# two-stage synchronizers, and its address and data stay still while the core
# reads them. The bound of one core period keeps every such path well inside
# the synchronizer's latency, and hold has no meaning between these clocks.
set_max_delay  7.299 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay  7.299 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold                       -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold                       -from [get_clocks clk]  -to [get_clocks pclk]

# The TAP requests a BIST run and reads its status through the same kind of
# handshake, with the same bound.
set_max_delay  7.299 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay  7.299 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold                       -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold                       -from [get_clocks clk] -to [get_clocks tck]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and released through a
# synchronizer of their own domain, so each is bounded by that domain's
# period and has no hold check. trst_n is timed with the TAP's ports below.
set_max_delay  7.299 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay  20.0  -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# rst_n also goes raw to every slice, which releases it through its own
# synchronizer. The bound to the slice pins is half a core period, because
# the slice's own constraints give the route inside it the other half.
set_max_delay  3.65 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]
set_false_path -hold                      -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Cluster streams
set core [at_mean_arrival clk]
set cluster_in  [get_ports {clu*_data[*] clu*_valid}]
set cluster_out [get_ports {clu*_ready}]
set_input_delay  {*}$core -max 2.9 $cluster_in
set_input_delay  {*}$core -min 0.0 $cluster_in
set_output_delay {*}$core -max 2.9 $cluster_out
set_output_delay {*}$core -min 0.0 $cluster_out

# Segment stream
set segment_in  [get_ports seg_tready]
set segment_out [get_ports {seg_tdata[*] seg_tvalid seg_tlast}]
set_input_delay  {*}$core -max 3.65 $segment_in
set_input_delay  {*}$core -min 0.0  $segment_in
set_output_delay {*}$core -max 3.65 $segment_out
set_output_delay {*}$core -min 0.0  $segment_out

# APB
set apb [at_mean_arrival pclk]
set apb_in  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$apb -max 9.0 $apb_in
set_input_delay  {*}$apb -min 0.0 $apb_in
set_output_delay {*}$apb -max 9.0 $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# TAP and scan data, both driven by the tester on tck. tdo leaves on the
# falling edge, which the timer takes from its register.
set test [at_mean_arrival tck]
set test_in  [get_ports {tms tdi scan_in[*]}]
set test_out [get_ports {tdo scan_out[*]}]
set_input_delay  {*}$test -max 22.0 $test_in
set_input_delay  {*}$test -min 0.0  $test_in
set_output_delay {*}$test -max 22.0 $test_out
set_output_delay {*}$test -min 0.0  $test_out

# trst_n clears the TAP's registers directly, so its release must meet
# recovery and removal at each of them within the same budget. At the
# falling-edge registers recovery has only the 3 ns from 22 ns to the edge.
set_input_delay  {*}$test -max 22.0 [get_ports trst_n]
set_input_delay  {*}$test -min 0.0  [get_ports trst_n]
