source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(VIEW_SOURCE)
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)

# routed parasitics before and after the constraints, as for the final timing; a placed
# database has no tree and takes the placement's wire estimate
if {$::env(VIEW_PARASITICS) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_PARASITICS)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_PARASITICS)
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
}

# one corner a session, so that each view keeps its own clock-to-output
source $::env(FLOW_DIR)/timing_model.tcl
write_block_model dsc_lane_$corner $::env(VIEWS_DIR)/dsc_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/dsc_lane.lef
}
