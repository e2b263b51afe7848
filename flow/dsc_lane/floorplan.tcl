source $::env(FLOW_DIR)/read_kit.tcl
read_verilog $::env(NETLIST)
link_design dsc_lane
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/set_rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# outline from the netlist
set macro_width 16.720
set macro_height 21.600
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# all instance area is 62% of the core; taps and scan are counted by the margin below
set utilization 0.62
set scan_margin [expr {[info exists ::env(SCAN_AREA_MARGIN)] ? $::env(SCAN_AREA_MARGIN) : 1.10}]
set core_area [expr {($macro_area + $cell_area * $scan_margin) / $utilization}]
set aspect 1.3
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]
# one row between stacked macros, since the router could not keep M4 spacing where their pins abut
set macro_pitch [expr {$macro_height + $row_height}]
set least_height [expr {8 * $macro_pitch + 20.0}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width / 2.0) * 2.0 * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2.0) * 2.0 * $row_height}]
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $macro_area $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# macro columns
# buffer 1 half 0, buffer 1 half 1, buffer 2 half 0, buffer 2 half 1, left to right. The
# pins of every macro are on its left edge, so the outer columns are mirrored (MY) and all
# pins face the two channels that hold the writers and steering muxes.
set channel [expr {($core_width - 4 * $macro_width) * 27.0 / 93.0}]
set centre [expr {$core_width - 4 * $macro_width - 2 * $channel}]
set column_x [list \
  $margin \
  [expr {$margin + $macro_width + $channel}] \
  [expr {$margin + 2 * $macro_width + $channel + $centre}] \
  [expr {$margin + 3 * $macro_width + 2 * $channel + $centre}]]
set column_orient {MY R0 MY R0}
set top_y [expr {$margin + $core_height}]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  if {![regexp {u_buffer([12])\W+u_bank([0-7])_half([01])} [$inst getName] -> buffer bank half]} {
    error "macro [$inst getName] has no buffer, bank and half in its name"
  }
  set column [expr {2 * ($buffer - 1) + $half}]
  set x [lindex $column_x $column]
  set y [expr {$top_y - $bank * $macro_pitch - $macro_height}]
  set x_grid [expr {round($x / $site_width) * $site_width}]
  set y_grid [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x_grid $y_grid] \
    -orientation [lindex $column_orient $column]
  incr placed
}
if {$placed != 32} {
  error "placed $placed buffer macros, expected 32"
}
puts [format "macro columns: channel %.2f um, centre %.2f um, port strip %.2f um" \
  $channel $centre [expr {$core_height - 8 * $macro_pitch + $row_height}]]

# taps, with rows kept 1.08 um clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins on the spine edge
# the lane sits north of the spine at R0 (south at MX), so every port is on its south edge,
# ordered west to east as the data flows: input beats, plans, status, voxel pairs, scan
set south_x0 $margin
set south_x1 [expr {$margin + $core_width}]
set span [expr {$south_x1 - $south_x0}]
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
proc pin_region {from to} {
  upvar south_x0 x0 span span
  return [format "bottom:%.2f-%.2f" [expr {$x0 + $from * $span}] [expr {$x0 + $to * $span}]]
}
set_io_pin_constraint -pin_names [port_names {clk rst_n lane_id* in_*}] -region [pin_region 0.00 0.40]
set_io_pin_constraint -pin_names [port_names {plan_*}] -region [pin_region 0.40 0.70]
set_io_pin_constraint -pin_names [port_names {stat_* vox_* scan_*}] -region [pin_region 0.70 1.00]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

source $::env(FLOW_DIR)/dsc_lane/power_grid.tcl
source $::env(FLOW_DIR)/dsc_lane/supply_pins.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
