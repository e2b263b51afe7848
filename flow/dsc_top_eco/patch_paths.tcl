source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set corner $::env(CORNER)

# the same reading order as the final timing: parasitics, port references, constraints, parasitics
set parasitics $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_spef $parasitics
source $::env(FLOW_DIR)/output_reference.tcl
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics

# worst setup and hold path through each spare that the patch uses
set channel [open $::env(RESULTS_DIR)/eco_patch.txt]
gets $channel
set table [open $::env(RESULTS_DIR)/eco_paths_$corner.txt w]
puts $table "spare\tdrives\tsetup_ps\thold_ps\tsetup_endpoint"
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] output spare
  set pin [get_pins $spare/Y]
  set setup [lindex [find_timing_paths -through $pin -path_delay max] 0]
  set hold [lindex [find_timing_paths -through $pin -path_delay min] 0]
  puts $table [format "%s\t%s\t%.1f\t%.1f\t%s" $spare $output [get_property $setup slack] [get_property $hold slack] \
    [get_full_name [get_property $setup endpoint]]]
  report_checks -through $pin -path_delay max -format full -digits 1
}
close $channel
close $table
