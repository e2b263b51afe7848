source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/set_rc.tcl

source $::env(FLOW_DIR)/scan_swap.tcl
global_connect

set_routing_layers -signal M2-M6 -clock M2-M6
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# spare gates for metal-only fixes, placed while the rows still have room
set spare_pitch 22
set spare_reach 16
set spare_row_reach 22
set spare_pin_blocks {}
source $::env(FLOW_DIR)/spares.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
source $::env(FLOW_DIR)/scan_stitch.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
