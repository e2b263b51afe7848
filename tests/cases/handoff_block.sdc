create_clock -name clk -period 714 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 285 [get_ports data_in*]
set_output_delay {*}$outside -max 285 [get_ports data_out]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
