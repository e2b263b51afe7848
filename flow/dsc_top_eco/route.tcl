source $::env(FLOW_DIR)/read_kit.tcl
set results $::env(RESULTS_DIR)
read_def $results/6_1_patch.def
set block [ord::get_db_block]

# nets of the patch
set channel [open $results/eco_nets.txt]
set changed [split [string trim [read $channel]] "\n"]
close $channel

# every other net is held as special wiring with its own shapes, so that the router treats it as a
# fixed obstacle: routed in place, the router would also move neighbours and the clock trunks to
# make way, and the top holds little hold margin on its clock nets
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held as special wiring: $held nets"

# the patch nets alone
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $results/6_2_congestion.rpt
detailed_route -no_timing -bridge_antennas -output_drc $results/6_2_route_drc.rpt -verbose 1
write_def $results/6_2_route.def
