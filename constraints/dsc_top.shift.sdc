# shift clocks, 100 MHz on both
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 150 [get_clocks reg_clk]

# scan_en is held at 1 during scan shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {clk rst_n bf_* reg_* scan_*}]
set_load 8 [get_ports fo_*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the srams have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# every port 30% of the period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set budget [expr {ceil(0.30 * $shift_period)}]

# beamformer input, memory fabric output and scan on clk
set core_inputs [get_ports {bf_tvalid bf_tdata* bf_tlast bf_tuser* fo_tready scan_en scan_in*}]
set core_outputs [get_ports {bf_tready fo_tvalid fo_tdata* fo_tkeep* fo_tuser* fo_tlast scan_out*}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port on reg_clk
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max $budget $reg_inputs
set_input_delay {*}$register -min 0 $reg_inputs
set_output_delay {*}$register -max $budget $reg_outputs
set_output_delay {*}$register -min 0 $reg_outputs

# clk and reg_clk
# the tester runs both clocks in phase at the shift period, so paths between them are timed as synchronous; chain 55
# passes from clk flops to the register port's reg_clk flops and back through its two lockup latches
# the tester's two clock pins may be up to 1 ns apart
set_clock_uncertainty 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty 1000 -from [get_clocks reg_clk] -to [get_clocks clk]

# the functional crossings end at a synchronizer's first stage, which is on no chain, or at a register that a
# synchronized level qualifies, which takes its scan input while scan_en is 1, so shift data never cross there
set crossing_into_clk [get_pins {u_reg_block.u_request_sync.stage1*/D u_reg_block.access_write*/D
  u_reg_block.access_word*/D u_reg_block.access_data*/D}]
set crossing_into_reg_clk [get_pins {u_reg_port.u_done_sync.stage1*/D u_reg_port.reg_rdata*/D}]
set_false_path -hold -from [get_clocks reg_clk] -to $crossing_into_clk
set_false_path -hold -from [get_clocks clk] -to $crossing_into_reg_clk

# asynchronous resets
# a delay of 0 from the clock's edge at its source, not from the registers' mean arrival, because the
# bound below ignores clock latency and would otherwise lose the whole insertion delay to it
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n reach only the dsc_reset_sync flops, which assert at once and release on their own clock
set_max_delay 714 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# an asynchronous assertion has no removal requirement, and the release is retimed by the synchronizer
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
