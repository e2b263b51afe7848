set ::env(CORNER) TT
source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(POWER_DB)
source $::env(FLOW_DIR)/set_rc.tcl

# routed: extracted wires and the built tree; placed: estimated wires and ideal clocks
if {$::env(POWER_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(POWER_SPEF)
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
  read_sdc $::env(POWER_SDC)
}

set prefix $::env(POWER_SAIF_DIR)/$::env(POWER_LEVEL)
foreach window {full idle} {
  read_saif -scope $::env(POWER_SCOPE) ${prefix}_${window}.saif
  report_activity_annotation > ${prefix}_${window}_annotation.txt
  report_power -digits 6 -format json > ${prefix}_${window}_power.json
  report_power -digits 6
}
