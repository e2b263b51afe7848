# core clock
set core_period 714
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register clock
set register_period 5000
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 150 [get_clocks reg_clk]

# no driving cell: the view would count the clock port's driver into every arc
# scan_en stays free, so the views keep the scan arcs of the shift mode

# loads
set_load 4 [get_ports {clk rst_n bf_* reg_* scan_*}]
set_load 8 [get_ports fo_*]

# on-chip variation
# the timer puts these into the setup and hold arcs alone; clock-to-output and clock tree arcs stay
# nominal, and whoever reads the view derates those with its own cells
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# beamformer input, west edge
set bf_inputs [get_ports {bf_tvalid bf_tdata* bf_tlast bf_tuser*}]
set_input_delay {*}$core -max 285 $bf_inputs
set_input_delay {*}$core -min 0 $bf_inputs
set_output_delay {*}$core -max 285 [get_ports bf_tready]
set_output_delay {*}$core -min 0 [get_ports bf_tready]

# memory fabric output, east edge
set fo_outputs [get_ports {fo_tvalid fo_tdata* fo_tkeep* fo_tuser* fo_tlast}]
set_input_delay {*}$core -max 357 [get_ports fo_tready]
set_input_delay {*}$core -min 0 [get_ports fo_tready]
set_output_delay {*}$core -max 357 $fo_outputs
set_output_delay {*}$core -min 0 $fo_outputs

# register port, north edge
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2250 $reg_inputs
set_input_delay {*}$register -min 0 $reg_inputs
set_output_delay {*}$register -max 2250 $reg_outputs
set_output_delay {*}$register -min 0 $reg_outputs

# scan ports, 30% of the period
set scan_budget [expr {ceil(0.30 * $core_period)}]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# clock domain crossing
# reg_clk to clk: the request enters a dsc_sync synchronizer and the address and data it qualifies are held stable
set_max_delay 714 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk: the return level enters a dsc_sync synchronizer and the read data it qualifies are held stable
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# reg_clk to clk: no hold check between clocks without a phase relation, the synchronizer takes the metastability
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# clk to reg_clk: no hold check between clocks without a phase relation, the synchronizer takes the metastability
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# a delay of 0 from the clock's edge at its source, not from the registers' mean arrival, because the
# bound below ignores clock latency and would otherwise lose the whole insertion delay to it
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n reach only the dsc_reset_sync flops, which assert at once and release on their own clock
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous assertion has no removal requirement, and the release is retimed by the synchronizer
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
