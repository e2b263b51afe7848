source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/4_2_hold.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# global route
# M1 carries only the rails and M7 and up belong to the top, so signals stay on M2 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_congestion.rpt

# port budgets again on the global routes
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# setup at global route, hold was settled after the tree
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/5_1_grt.odb

# go on to detailed routing only with timing within 5% of the period
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
set setup_worst [sta::worst_slack -max]
if {$setup_worst < $setup_floor} {
  error [format "global route misses setup by %.1f ps, more than the %.1f ps allowed" $setup_worst $setup_floor]
}

# detailed route
# markers left here are counted by the final checks, after the routed hold repair
detailed_route -output_drc $::env(RESULTS_DIR)/5_2_route_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def
