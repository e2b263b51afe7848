source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set mode $::env(MODE)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# sign-off's reference register of each clock, from its effective constraints
set chosen [dict create]
set channel [open $::env(REFERENCE_SDC)]
foreach line [split [read $channel] \n] {
  if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
          $line -> direction clock pin]} {
    continue
  }
  if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin} {
    error "reference timing: $clock has two reference registers in $::env(REFERENCE_SDC)"
  }
  dict set chosen $clock $pin
}
close $channel
if {![dict size $chosen]} {
  error "reference timing: no reference register in $::env(REFERENCE_SDC)"
}
dict for {clock pin} $chosen {
  puts "reference timing: $clock counts from $pin"
}

# the port budgets count from those registers in place of the ones the router's session ranks
# first; the output delays then go to the router's timer as plain numbers, as in the final timing
set parasitics $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_spef $parasitics
source $::env(FLOW_DIR)/output_reference.tcl
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_ranked
  proc $command {args} [string map [list RANKED ${command}_ranked] {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} {
      set clock [get_name [get_clocks [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]]]
      if {![dict exists $::chosen $clock]} {
        error "reference timing: sign-off names no reference register of $clock"
      }
      lset args [expr {$at + 1}] [get_pins [dict get $::chosen $clock]]
    }
    RANKED {*}$args
  }]
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics

# worst endpoints, as the final timing writes them
set endpoints $::env(OUT_DIR)/6_final_${mode}_$::env(CORNER).ends
report_units > $endpoints
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
report_checks -path_delay max -to [all_outputs] -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
report_checks -path_delay min -to [all_outputs] -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
