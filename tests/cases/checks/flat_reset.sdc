# Flat reset constraints of the stand-ins, as the top's flat SDC gives them
set_input_delay 0.0 -clock clk [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_min_delay 0.0 -ignore_clock_latency -from [get_ports rst_n]
