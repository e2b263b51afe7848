source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(PLACED_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)
set_routing_layers -signal M2-M6 -clock M2-M6

# the buffer behind an input goes to its pin, since a reader of the lane's timing model takes the
# wire behind a pin as lumped on the pin (plan inputs read 9 ps optimistic in hold with 100 um of it)
set block [ord::get_db_block]
set core [$block getCoreArea]
proc move_to_pin {cell port} {
  set pin_box [[$::block findBTerm $port] getBBox]
  set inst [$::block findInst [get_full_name $cell]]
  set master [$inst getMaster]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
}

# a buffer behind every input that meets logic
# each is kept from later repairs, since setup repair at global route took three of them out again
# scan_en is left out, because it already drives its own buffer tree and a small cell
# ahead of that tree broke the slew limit at the scan enables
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
    move_to_pin [get_cells ${base}_port_buffer*] $name
  } elseif {[llength $loads] == 1} {
    set buffer [get_cells -of_objects $loads]
    set_dont_touch $buffer
    move_to_pin $buffer $name
  }
}
set kept [llength [get_cells -quiet *_port_buffer*]]
if {$kept != $port_buffers} {
  error "$port_buffers port buffers inserted, $kept found by name"
}
puts "port buffers: $port_buffers"

# clock tree
# one tree from the clk port through u_gate_root to the three pass gates, with the port registers,
# input fifo and lane control on the ungated branch. the skew bound keeps the port registers near
# the mean arrival that the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_SL -max_skew 30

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

# srams on the register tree
# the buffer macros must be clocked with the registers around them, not on a macro tree of their own
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match fakeram* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set sram_worst 0.0
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
  set pin [get_pins -of_objects $sram -filter "name == clk"]
  set offset [expr {abs([get_property $pin arrival_max_rise] - $register_mean)}]
  set sram_worst [expr {max($sram_worst, $offset)}]
}
puts [format "sram clocks: %d registers at a mean of %.1f ps, srams at most %.1f ps from it" \
  [llength $register_arrivals] $register_mean $sram_worst]
if {$sram_worst > 40.0} {
  error "sram clock arrivals lie $sram_worst ps from the registers' mean"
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
