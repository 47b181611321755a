# Constraints of the TAP stand-in, with trst_n bounded but given no clock
create_clock -name tck -period 50.0 [get_ports tck]
set_input_delay  22.0 -clock tck -max [get_ports tms]
set_input_delay  0.0  -clock tck -min [get_ports tms]
set_output_delay 22.0 -clock tck -max [get_ports tdo]
set_output_delay 0.0  -clock tck -min [get_ports tdo]
set_max_delay  50.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
