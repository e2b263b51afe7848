source $::env(FLOW_DIR)/read_kit.tcl
read_def $::env(DEF_FILE)
source $::env(FLOW_DIR)/set_rc.tcl

# the technology LEF gives the cuts no resistance, so the platform's via values must reach every
# cut that signal wires use
foreach name {V1 V2 V3 V4 V5 V6 V7} {
  if {[[[ord::get_db_tech] findLayer $name] getResistance] <= 0.0} {
    error "cut layer $name has no resistance for extraction"
  }
}

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
