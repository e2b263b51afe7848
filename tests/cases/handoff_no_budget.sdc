create_clock -name clk -period 714 [get_ports clk]
set_input_delay -clock clk -max 285 [get_ports data_in*]
