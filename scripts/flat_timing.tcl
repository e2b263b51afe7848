proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: missing input $name"
  }
  return $::env($name)
}

proc input {name} {
  foreach path [setting $name] {
    if {![file readable $path]} {
      error "flat timing: missing input $name ($path)"
    }
  }
  return $::env($name)
}

proc summary {key args} {
  puts "flat_timing: $::step $::mode $::corner $key [join $args { }]"
}

set step [setting FLAT_STEP]
set mode [setting MODE]
set corner [setting CORNER]
set kit_dir [input KIT_DIR]
set report_dir [setting REPORT_DIR]
file mkdir $report_dir
set top_clocks [setting TOP_CLOCKS]
if {$top_clocks ni {ideal propagated}} {
  error "flat timing: TOP_CLOCKS is $top_clocks, not ideal or propagated"
}

# libraries of the corner
set cell_libraries [lsort [glob -nocomplain $kit_dir/lib/*_${corner}_*.lib]]
set macro_libraries [lsort [glob -nocomplain $kit_dir/lib/fakeram7_*.lib]]
if {[llength $cell_libraries] == 0 || [llength $macro_libraries] != 2} {
  error "flat timing: missing input, cell or SRAM Liberty for $corner in $kit_dir/lib"
}
foreach liberty [concat $cell_libraries $macro_libraries] {
  read_liberty $liberty
}

# the timer's settings of the flow's own timing, so that gates are timed as sign-off times them
source [input TIMER_SETUP]

# placement estimate of the top, written once and read by the other steps
if {$step eq "estimate"} {
  read_db [input TOP_DB]
  source [input FLOW_DIR]/set_rc.tcl
  estimate_parasitics -placement -spef_file [setting TOP_SPEF_OUT]
  exit
}

# design
set lane_instances {}
switch $step {
  views {
    set view [string map [list CORNER $corner] [setting LANE_VIEW]]
    if {![file readable $view]} {
      error "flat timing: missing input LANE_VIEW ($view)"
    }
    read_liberty $view
    read_db [input TOP_DB]
    set sdc_file [input TOP_SDC]
  }
  lane {
    read_db [input LANE_DB]
    set sdc_file [input LANE_SDC]
  }
  flat {
    read_verilog [input TOP_NETLIST]
    read_verilog [input LANE_NETLIST]
    link_design dsc_top
    set lane_instances [setting LANE_INSTANCES]
    set sdc_file [input TOP_SDC]
  }
  default {
    error "flat timing: unknown step $step"
  }
}

# parasitics
proc read_parasitics {} {
  switch $::step {
    lane {
      read_spef [input LANE_SPEF]
    }
    views {
      read_spef [input TOP_SPEF]
    }
    flat {
      read_spef [input TOP_SPEF]
      foreach instance $::lane_instances {
        read_spef -path $instance [input LANE_SPEF]
      }
    }
  }
}

# constraints
# the lane is routed, and the top only once TOP_CLOCKS is propagated
set built [expr {$step eq "lane" || $top_clocks eq "propagated"}]
if {$built} {
  set ::clock_tree_built 1
  read_parasitics
}
# the port budgets count from the mean arrival at the top's own registers, as at sign-off and in the
# hand-off constraints, so the reference register is chosen among those alone when the lanes are flat
if {$step eq "flat"} {
  rename all_registers all_registers_with_lanes
  proc all_registers {args} {
    set found {}
    foreach object [all_registers_with_lanes {*}$args] {
      if {![string match u_lane*/* [get_full_name $object]]} {
        lappend found $object
      }
    }
    return $found
  }
}
read_sdc $sdc_file
if {$step eq "flat"} {
  rename all_registers {}
  rename all_registers_with_lanes all_registers
}
if {$built} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# lane trees behind an ideal top
# a placed top has no tree, and its unbuffered clock net would add nanoseconds, so each lane's tree is timed
# from its root buffer by a generated clock with an ideal slew, whose source latency centres the lane's
# registers on the top's ideal edge, as the lane's views do
set masters {}
if {$step eq "flat" && !$built} {
  foreach instance $lane_instances {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk] -filter "direction == input"] {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend roots $pin
      }
    }
    if {[llength $roots] != 1} {
      error "flat timing: $instance has [llength $roots] clock roots, not one"
    }
    set clock ${instance}_clk
    create_generated_clock -name $clock -source [get_ports clk] -master_clock clk -divide_by 1 $roots
    set_propagated_clock [get_clocks $clock]
    set_assigned_transition 0 $roots
    dict set masters $clock clk
  }
  foreach clock [dict keys $masters] {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        incr count
      }
    }
    set mean [expr {$total / $count}]
    set_clock_latency -source [expr {-$mean}] [get_clocks $clock]
    summary lane_latency $clock [format %.3f $mean] $count
  }
}

# uncertainty of the limits, given as clock hold setup in ns
set uncertainty [setting UNCERTAINTY]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set master [expr {[dict exists $masters $name] ? [dict get $masters $name] : $name}]
  if {![dict exists $uncertainty $master]} {
    error "flat timing: no uncertainty in the limits for clock $name in $mode"
  }
  lassign [dict get $uncertainty $master] hold setup
  set_clock_uncertainty -hold [expr {$hold * 1000}] $clock
  set_clock_uncertainty -setup [expr {$setup * 1000}] $clock
  summary uncertainty $name [expr {$hold * 1000}] [expr {$setup * 1000}]
}

# on-chip variation, and the typical-only SRAM views of both levels
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram7_128x64 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$sram]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}

# paths of each kind
# ends are pins of leaf cells or ports; the lanes' clock pins are no boundary of data
set lane_views [get_cells -quiet -filter "ref_name == dsc_lane" *]
set top_ends [concat [all_inputs] [all_outputs]]
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $lane_instances && [get_property $cell ref_name] ne "dsc_lane"} {
    lappend top_ends $cell
  }
}
set lane_cells {}
set lane_inputs {}
set lane_outputs {}
foreach instance $lane_instances {
  lappend lane_cells {*}[get_cells $instance/*]
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    switch [get_property $pin direction] {
      input { lappend lane_inputs $pin }
      output { lappend lane_outputs $pin }
    }
  }
}

proc worst_path {kind delay args} {
  set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  if {[llength $ends] == 0} {
    summary ${check}_$kind none
    return
  }
  set end [lindex $ends 0]
  summary ${check}_$kind [format %.3f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 3 {*}$args >> $::report_dir/${::step}_paths_${check}_$kind.rpt
}

foreach report [glob -nocomplain $report_dir/${step}_paths_*.rpt] {
  file delete $report
}
foreach delay {max min} {
  worst_path all $delay
  switch $step {
    flat {
      worst_path top $delay -from $top_ends -to $top_ends
      worst_path top_to_lane $delay -through $lane_inputs
      worst_path lane_to_top $delay -through $lane_outputs
      worst_path inside $delay -from $lane_cells -to $lane_cells
    }
    views {
      worst_path top $delay -from $top_ends -to $top_ends
      worst_path top_to_lane $delay -to $lane_views
      worst_path lane_to_top $delay -from $lane_views
    }
    lane {
      set cells [get_cells *]
      worst_path inside $delay -from $cells -to $cells
    }
  }
}

# totals
with_output_to_variable text { report_tns -max -digits 3 }
summary setup_tns [lindex $text end]
with_output_to_variable text { report_tns -min -digits 3 }
summary hold_tns [lindex $text end]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${step}_electrical.rpt

# unconstrained ends
set count 0
foreach end [find_timing_paths -unconstrained -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_unconstrained]} {
    incr count
    if {$count <= 20} {
      puts "unconstrained: [get_full_name [get_property $end endpoint]]"
    }
  }
}
summary unconstrained $count
check_setup -verbose -unconstrained_endpoints -no_clock > $report_dir/${step}_check_setup.rpt

# parasitics that the files left out, or that do not fit the netlist, on nets that reach a load
# tie cells are left out, as their nets carry a constant
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $text \n] {
  set name [string trim $line]
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 1 && ![string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
    set net [get_nets -quiet -of_objects $pins]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr missing
      puts "unannotated: $name"
    }
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: no count of partly annotated drivers"
}
summary unannotated [expr {$missing + $partial}]
