source $::env(FLOW_DIR)/read_kit.tcl
set results $::env(RESULTS_DIR)
read_def $results/6_3_eco.def
set block [ord::get_db_block]

# final products of the change, with the frozen fillers and taps as they were
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# checks of the changed layout
set faults {}
if {[catch {check_placement -verbose -report_file_name $results/6_final_placement.rpt} message]} {
  lappend faults "placement: $message"
}

set channel [open $results/eco_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend faults "net $name is not routed"
  }
}

set drc_report $results/6_final_drc.rpt
file delete -force $drc_report
detailed_route -check_only -output_drc $drc_report
if {![file exists $drc_report]} {
  lappend faults "router check wrote no report"
} else {
  set channel [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "router check: $markers markers"
  if {$markers > 0} {
    lappend faults "$markers router markers, in $drc_report"
  }
}
check_antennas -report_file $results/6_final_antenna.rpt

# opens and shorts stop the extraction
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}
puts "final checks passed"
