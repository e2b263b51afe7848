source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# the parasitics go in ahead of the constraints, so that the port budgets count from the
# routed tree's mean arrival, and again after them, so that the port loads are timed
set parasitics $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_spef $parasitics
source $::env(FLOW_DIR)/output_reference.tcl
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics

report_design_area
report_clock_skew
report_clock_skew -hold
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# slew with scan_en free, as the shift mode sees the scan enables
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -violators
  set_case_analysis 0 [get_ports scan_en]
}

# worst endpoints of each path group, for the comparison with sign-off
set endpoints $::env(RESULTS_DIR)/6_final_${mode}_${corner}.ends
report_units > $endpoints
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
report_checks -path_delay max -to [all_outputs] -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $endpoints
report_checks -path_delay min -to [all_outputs] -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $endpoints

# clock pin slew
set slowest 0.0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
puts [format "clock pin slew: at most %.1f ps, at %s" $slowest $slowest_pin]

# faults that the final report must not pass
# negative slack stands only where signoff/pending lists the level's slack
set design [[ord::get_db_block] getName]
set faults {}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_text [string trim [sta::redirect_string_end]]
# an input that nothing reads is listed as an unconstrained endpoint too, and is left to the
# structure check of sign-off
set setup_faults {}
foreach line [split $setup_text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning: There are *" $name]} {
    continue
  }
  # spare flops have their clock pin tied low until a metal fix uses them
  if {[string match spare_*_flop/CLK $name]} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    puts "unread input: $name"
    continue
  }
  lappend setup_faults $name
}
if {[llength $setup_faults]} {
  puts $setup_text
  lappend faults "[llength $setup_faults] unconstrained or unclocked objects, first [lrange $setup_faults 0 4]"
}
set pending_slack 0
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)} $line -> key] && $key eq "$design:slack"} {
      set pending_slack 1
    }
  }
  close $channel
}
foreach {kind worst} [list setup [sta::worst_slack -max] hold [sta::worst_slack -min]] {
  if {$worst < 0.0 && !$pending_slack} {
    lappend faults [format "%s slack %.1f ps in %s at %s" $kind $worst $mode $corner]
  }
}
if {[llength $faults]} {
  error "final timing failed: [join $faults {; }]"
}
puts "final timing passed in $mode at $corner"
