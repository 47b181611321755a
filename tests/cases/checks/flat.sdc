# Constraints of the flat timing stand-ins
create_clock -name clk -period 7.299 [get_ports clk]
set_input_delay  0.0 -clock clk [get_ports din]
set_output_delay 0.0 -clock clk [get_ports dout]

# Reset bounds as the top's functional SDC gives them
set_max_delay  7.299 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay  3.65 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]
set_false_path -hold                      -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]
