set ::env(CORNER) TT
source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(POWER_DB)
source $::env(FLOW_DIR)/set_rc.tcl
set ::clock_tree_built 1
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
if {$::env(POWER_SAIF) ne ""} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
}

# every SRAM draws the specification's 2.5 mW
foreach inst [get_cells -filter "ref_name =~ fakeram7_*"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power 0.0025
}

# hardened blocks draw their own level's figure, given as master and watts
set block_power [expr {[info exists ::env(BLOCK_POWER)] ? $::env(BLOCK_POWER) : ""}]
foreach {master watts} $block_power {
  set blocks [get_cells -quiet -filter "ref_name == $master"]
  if {[llength $blocks] == 0 || !($watts > 0)} {
    error "block power: no instance of $master, or no power above zero ($watts W)"
  }
  foreach inst $blocks {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power $watts
  }
  puts "$master: [llength $blocks] instances at $watts W each"
}

# the platform gives M8 and M9 no resistance, so they take the extraction rules' sheet values
foreach {layer ohms} {M8 8.4e-3 M9 8.9e-3} {
  set_layer_rc -layer $layer -resistance $ohms
}

# fed at the block pins on their highest layer, as the parent feeds them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the typical corner supplies 0.7 V
foreach {net volts} {VDD 0.7 VSS 0.0} {
  set shapes {}
  set top_level -1
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > $top_level} {
          set top_level $level
          set shapes {}
        }
        if {$level == $top_level} {
          lappend shapes $box
        }
      }
    }
  }
  if {[llength $shapes] == 0} {
    error "no pin shape of $net"
  }
  set sources [open $::env(IR_DIR)/$net.vsrc w]
  # a source every micron along each pin shape, so that the whole shape is fed
  set count 0
  foreach box $shapes {
    set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    set x0 [expr {[$box xMin] / double($dbu) + $size / 2.0}]
    set y0 [expr {[$box yMin] / double($dbu) + $size / 2.0}]
    set x1 [expr {[$box xMax] / double($dbu) - $size / 2.0}]
    set y1 [expr {[$box yMax] / double($dbu) - $size / 2.0}]
    set steps [expr {max(1, int(max($x1 - $x0, $y1 - $y0)))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
      set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
      puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
      incr count
    }
  }
  close $sources
  puts "$net: $count sources on [llength $shapes] pin shapes of routing level $top_level"
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
