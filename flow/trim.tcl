# hold trim on the routed database at the fast corner
# The routed ECO settles hold with routed wires on the nets that it keeps and none on the ones that
# it makes, so it inserts more delay than the extracted layout needs: the lane's port registers kept
# about 39 ps of hold at the fast corner and 2 ps of setup at the slow one. This stage reads the
# ECO's database with its own extraction, takes out hold buffers on the slow corner's listed paths
# (flow/trim_hold.tcl), and routes the changed nets again.
source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(ROUTED_DB)
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set parasitics $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics
report_worst_slack -min
report_tns -min

global_route -start_incremental
source $::env(FLOW_DIR)/trim_hold.tcl
report_worst_slack -min
global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/5_4_trim_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/5_4_trim.odb
