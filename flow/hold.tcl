source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)

# wires ahead of the constraints, so that the port budgets count from the estimated tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold at the fast corner
# the margin leaves less to the hold repair on routed wires, which moves more cells
report_worst_slack -min
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -digits 3

write_db $::env(RESULTS_DIR)/4_2_hold.odb
