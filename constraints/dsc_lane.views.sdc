# core clock
set period 714
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# no driving cell: the view would count the clock port's driver into every arc, and the top drives the pin itself
# scan_en stays free, so the views keep the scan arcs that the top's shift mode needs

# loads
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
# the timer puts these into the setup and hold arcs alone, with the lane's tree derated as flat timing
# derates it; clock-to-output and clock tree arcs stay nominal and take the top's own derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# lane ports, registered on both sides of the boundary
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary [expr {ceil(0.60 * $period)}]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $boundary $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $boundary [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
