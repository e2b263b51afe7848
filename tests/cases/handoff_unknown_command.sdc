create_clock -name clk -period 714 [get_ports clk]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 285 [get_ports data_in*]
set_multicycle_path 2 -setup -to [get_ports data_out]
