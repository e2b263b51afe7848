source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set_routing_layers -signal M2-M7 -clock M4-M7

# routed parasitics, extracted from the DEF as for the final timing
set parasitics $::env(RESULTS_DIR)/5_2_route.spef
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -min

# hold on routed wires
# the routed clock tree differs from its estimate at the lanes' clock pins, so hold is settled again here
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_3_eco_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/5_3_eco.odb
write_def $::env(RESULTS_DIR)/5_3_eco.def
