source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)

set design [[ord::get_db_block] getName]
set out $::env(HANDOFF_DIR)

# routed parasitics before and after the constraints, as for the final timing
set ::clock_tree_built 1
read_spef $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# timing model of this corner alone
source $::env(FLOW_DIR)/timing_model.tcl
set reset_inputs [expr {[info exists ::env(RESET_INPUTS)] ? $::env(RESET_INPUTS) : ""}]
write_block_model ${design}_$corner $out/${design}_$corner.lib $reset_inputs

# mean register arrival of each clock from its port, for the boundary constraints
set channel [open $out/${design}_$corner.latency w]
foreach clock [all_clocks] {
  set mean [mean_clock_arrival [get_name $clock]]
  if {$mean <= 0.0} {
    error "no register arrival of [get_name $clock] at $corner"
  }
  puts $channel [format "%s %.3f" [get_name $clock] $mean]
}
close $channel

# abstract and supply netlist once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -include_pwr_gnd $out/${design}_supply.v
}
