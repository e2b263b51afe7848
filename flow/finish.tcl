source $::env(FLOW_DIR)/read_kit.tcl
read_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$::env(RESULTS_DIR)/5_3_eco.odb"}]

# fill
# plain fillers only, because decaps placed after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# nets named as an instance
# a netlist can't hold a wire and a cell of one name, so such a net takes a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# final products
# written ahead of extraction, which drops the router's patches
set results $::env(RESULTS_DIR)
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# final checks
set faults {}

if {[catch {check_placement -verbose -report_file_name $results/6_final_placement.rpt} message]} {
  lappend faults "placement: $message"
}

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  lappend faults "[llength $unpowered] supply pins unconnected, first [lrange $unpowered 0 4]"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] unrouted nets, first [lrange $unrouted 0 4]"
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

# opens and shorts
# the extraction stops on either, and only for that is it run here, because timing and views read the
# parasitics of OpenROAD's extraction (flow/extract.tcl), which match sign-off's
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

if {[llength $faults]} {
  error "final checks failed: [join $faults {; }]"
}
puts "final checks passed"
