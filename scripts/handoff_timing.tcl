proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff timing: missing setting $name"
  }
  return $::env($name)
}

proc input {name} {
  foreach path [setting $name] {
    if {![file readable $path]} {
      error "handoff timing: missing input $name ($path)"
    }
  }
  return $::env($name)
}

proc summary {args} {
  puts "handoff: $::step $::design $::mode $::corner [join $args { }]"
}

# settings of the timer that the flow's own timing uses, where the session is given them
if {[info exists ::env(SESSION_SETUP)] && $::env(SESSION_SETUP) ne ""} {
  source [input SESSION_SETUP]
}

set step [setting STEP]
set design [setting DESIGN]
set mode [setting MODE]
set corner [setting CORNER]
set kit_dir [input KIT_DIR]

# libraries of the corner; the srams have a typical view at every corner
foreach liberty [lsort [glob -nocomplain $kit_dir/lib/*_${corner}_*.lib]] {
  read_liberty $liberty
}
foreach liberty [lsort [glob -nocomplain $kit_dir/lib/fakeram7_*.lib]] {
  read_liberty $liberty
}

# design
switch $step {
  model {
    # the model alone in a wrapper of the same ports, as the chip instantiates it
    set model [input MODEL]
    read_liberty $model
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} {
      error "handoff timing: $model holds no cell $design"
    }
    # bits of a bus come with the bus, and give its range
    set directions {}
    set ranges {}
    set bit_directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend ranges $base $index
        dict set bit_directions $base [get_property $pin direction]
      } else {
        dict set directions $name [get_property $pin direction]
      }
    }
    # a timer that lists the bits alone gives the bus its bits' direction
    foreach base [dict keys $ranges] {
      if {![dict exists $directions $base]} {
        dict set directions $base [dict get $bit_directions $base]
      }
    }
    set wrapper [setting WORK_DIR]/${design}_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
      set range ""
      if {[dict exists $ranges $name]} {
        set indices [lsort -integer [dict get $ranges $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
      }
      puts $channel "  $direction $range$name;"
    }
    puts $channel "  $design u_block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_wrapper
  }
  supply {
    # the netlist with supply connections is linked only, as it holds the same cells
    foreach liberty [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
      read_liberty [string map [list CORNER $corner] $liberty]
    }
    read_verilog [input NETLIST]
    link_design $design
    summary cells [llength [get_cells -hierarchical *]]
    summary done
    exit
  }
  netlist {
    foreach liberty [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
      read_liberty [string map [list CORNER $corner] $liberty]
    }
    read_verilog [input NETLIST]
    link_design $design
    read_spef [input SPEF]
  }
  flat {
    read_verilog [input NETLIST]
    read_verilog [input LANE_NETLIST]
    link_design $design
    read_spef [input SPEF]
    foreach instance [setting LANE_INSTANCES] {
      read_spef -path $instance [input LANE_SPEF]
    }
  }
  default {
    error "handoff timing: unknown step $step"
  }
}
summary cells [llength [get_cells -hierarchical *]]

# boundary constraints of the mode and corner, with the clocks propagated from the ports, so that
# the model's clock tree arcs and the netlist's tree count alike
read_sdc [input SDC]
set_propagated_clock [all_clocks]

# worst path across each port, by bus
proc bus {port} {
  regsub {\[\d+\]$} [get_name $port] {} name
  return $name
}
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] in {clk reg_clk}} {
    continue
  }
  dict lappend buses [list [get_property $port direction] [bus $port]] $port
}
dict for {key ports} $buses {
  lassign $key direction name
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 $side $ports]
    if {[llength $paths] == 0} {
      summary $check $direction $name none
      continue
    }
    set path [lindex $paths 0]
    set clock [get_property $path [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    summary $check $direction $name [format %.1f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [expr {$clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock]}]
  }
}

# worst of all and endpoints without a check
summary worst_setup [format %.1f [sta::worst_slack -max]]
summary worst_hold [format %.1f [sta::worst_slack -min]]
set count 0
foreach end [find_timing_paths -unconstrained -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
  if {[$end is_unconstrained]} {
    incr count
  }
}
summary unconstrained $count

# nets with a load but no parasitics
if {$step ne "model"} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $text \n] {
    set pins [get_pins -quiet [string trim $line]]
    if {[llength $pins] == 1 && ![string match TIE* [get_property [get_cells -of_objects $pins] ref_name]]} {
      set net [get_nets -quiet -of_objects $pins]
      if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr missing
      }
    }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "handoff timing: no count of partly annotated drivers"
  }
  summary unannotated [expr {$missing + $partial}]
}
summary done
