# ============================================================================
# tsf_top_160.flat.sdc
# Flat timing only: raw core reset into the slices, 160 MHz grade
# ============================================================================

# The functional SDC bounds rst_n at each slice's pin, which the flat netlist
# does not keep, so flat timing leaves those lines out. Its bound of one core
# period from rst_n, the sum of the two halves at the slice pin, then covers
# the whole path to both stages of every slice's reset synchronizer.

# Only with a clock on the port does the timer take the release as a recovery
# and removal check rather than leave it unconstrained. Under the bounds below
# the port's clock edge sets no required time.
set_input_delay 0.0 -clock clk [get_ports rst_n]

# Removal: the release is asynchronous to clk and each synchronizer takes it
# up in any cycle, so the path is only held to be no shorter than zero. The
# functional SDC's hold exception on the two synchronized resets is replaced
# to allow it.
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports presetn]
set_min_delay 0.0 -ignore_clock_latency -from [get_ports rst_n]
