source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set_routing_layers -signal M2-M7 -clock M2-M7

# a buffer behind every input that meets logic
# each is kept from later repairs, since setup repair at global route took three of them out again
# scan_en is left out, because it already drives its own buffer tree
set port_buffers 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name eq "scan_en"} {
    continue
  }
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set logic 0
  foreach load $loads {
    if {![regexp {^BUFx} [get_property [get_cells -of_objects $load] ref_name]]} {
      set logic 1
    }
  }
  if {$logic} {
    set base [regsub -all {\W} $name _]
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name ${base}_port_buffer -net_name ${base}_port
    set_dont_touch [get_cells ${base}_port_buffer*]
    incr port_buffers
  }
}
set kept [llength [get_cells -quiet *_port_buffer*]]
if {$kept != $port_buffers} {
  error "$port_buffers port buffers inserted, $kept found by name"
}
puts "port buffers: $port_buffers"

# a buffer of its own for every output whose net drives another output
# synthesis drives each odd fo_tkeep bit from its even neighbour's port net, so the odd bit's delay
# depended on the even port's load, which a timing model can't express: it took that load at the
# pin's capacitance limit and read the odd bits up to 247 ps late
set block [ord::get_db_block]
set output_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_buffers 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set feeds_port 0
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {[llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects $output]]]} {
        set feeds_port 1
      }
    }
  }
  if {!$feeds_port} {
    continue
  }
  set port_net [[$block findBTerm $name] getNet]
  set base [regsub -all {\W} $name _]
  set core_net [odb::dbNet_create $block ${base}_core]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $core_net
  }
  set buffer [odb::dbInst_create $block $output_buffer_master ${base}_out_buffer]
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm Y] connect $port_net
  lassign [[[$core_net getFirstOutput] getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells ${base}_out_buffer]
  incr output_buffers
}
global_connect
puts "output buffers: $output_buffers"

# table clock pins off the tree
# the tree builder would put the two tables on the lanes' macro tree, whose taps run early by
# the lanes' own insertion delay, so they are taken off and joined afterwards to the leaf of
# the nearest register that shares their clock net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set partners {}
  foreach sink [[$iterm getNet] getITerms] {
    if {[regexp {^S?DF} [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
      lappend partners [$sink getInst]
    }
  }
  if {![llength $partners]} {
    error "no register shares the clock of [$inst getName]"
  }
  lappend tables [list $iterm $partners]
  $iterm disconnect
}

# clock trees
# clk enters on the west edge at the spine and reaches the six lanes' clock pins on the spine's
# edges and the spine's own registers; the lanes' views carry their insertion delay, so their
# pins are tapped that much earlier than the top's registers
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL -max_skew 30

foreach table $tables {
  lassign $table iterm partners
  lassign [[$iterm getInst] getLocation] table_x table_y
  set best_distance 1e12
  foreach partner $partners {
    lassign [$partner getLocation] x y
    set distance [expr {abs($x - $table_x) + abs($y - $table_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $partner
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  $iterm connect $leaf
  puts [format "table %s on leaf %s of %s, %.1f um away" [[$iterm getInst] getName] [$leaf getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# one buffer beside the tables drives both clock pins, because a leaf wire out to them broke the clock slew limit
set table_clock_pins {}
foreach table $tables {
  set iterm [lindex $table 0]
  lappend table_clock_pins [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == clk"]
}
insert_buffer -load_pins $table_clock_pins -buffer_cell BUFx8_ASAP7_75t_SL -buffer_name table_clock_buffer \
  -net_name table_clock

# port budgets from the built tree
# the tree's wires are estimated first, since the constraints take their reference register from the
# arrivals as they stand when the file is read
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# lane and table arrivals against the top's registers
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string match fakeram* $master] && $master ne "dsc_lane" && ![string match spare_* [get_full_name $cell]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "top registers: %d at a mean clock arrival of %.1f ps" [llength $register_arrivals] $register_mean]
foreach cell [get_cells -filter "ref_name == dsc_lane || ref_name == fakeram7_256x32"] {
  set pin [get_pins -of_objects $cell -filter "name == clk"]
  puts [format "clock pin of %s at %.1f ps" [get_full_name $cell] [get_property $pin arrival_max_rise]]
}

# setup, then hold at this corner
# scan_en is freed for the slew repair alone, since its buffer tree is held constant in this mode
# and would otherwise keep slews that the shift mode counts
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/4_1_cts.odb
