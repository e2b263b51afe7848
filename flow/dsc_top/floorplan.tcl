source $::env(FLOW_DIR)/read_kit.tcl
read_verilog $::env(NETLIST)
link_design dsc_top
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/set_rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# outline from the lane's abstract
set lane_master [$db findMaster dsc_lane]
if {$lane_master eq "NULL"} {
  error "no abstract of dsc_lane"
}
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set channel [expr {220 * $site_width}]
set spine_height [expr {204 * $row_height}]
set edge [expr {40 * $row_height}]
set die_width [expr {3 * $lane_width + 2 * $channel + 2 * $edge}]
set die_height [expr {2 * $lane_height + $spine_height + 2 * $edge}]
set die_width [expr {ceil($die_width / $site_width / 2.0) * 2.0 * $site_width}]
set die_height [expr {ceil($die_height / $row_height / 2.0) * 2.0 * $row_height}]
set core_margin [expr {4 * $row_height}]
puts [format "outline: lane %.2f x %.2f um, die %.2f x %.2f um, spine %.2f um, channels %.3f um" \
  $lane_width $lane_height $die_width $die_height $spine_height $channel]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# lanes
# lanes 0 to 2 stand north of the spine at R0 and lanes 3 to 5 south of it at MX, west to
# east, so that every lane's ports face the spine
set spine_y0 [expr {$edge + $lane_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dsc_lane"} {
    continue
  }
  if {![regexp {^u_lane([0-5])$} [$inst getName] -> lane]} {
    error "lane instance [$inst getName] is not u_lane0 to u_lane5"
  }
  set column [expr {$lane % 3}]
  set x [expr {$edge + $column * ($lane_width + $channel)}]
  if {$lane < 3} {
    set y $spine_y1
    set orient R0
  } else {
    set y $edge
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  incr lane_count
}
if {$lane_count != 6} {
  error "placed $lane_count lanes, expected 6"
}

# geometry tables in the middle of the spine, pins facing west toward the planner
set table_count 0
set table_x [expr {$die_width / 2.0 - 12.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set x [expr {round(($table_x + $table_count * 14.0) / $site_width) * $site_width}]
  set y [expr {round(($spine_y0 + 6.48) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr table_count
}
if {$table_count != 2} {
  error "placed $table_count tables, expected 2"
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# pins by edge
# beamformer input, clock and resets on the west edge at the spine; output on the east edge
# at the spine; register port on the north edge over the two northern channels; scan on the
# south edge over the two southern channels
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
set channel1_x0 [expr {$edge + $lane_width}]
set channel2_x0 [expr {$edge + 2 * $lane_width + $channel}]
set_io_pin_constraint -pin_names [port_names {clk rst_n reg_rst_n bf_*}] \
  -region [format "left:%.2f-%.2f" $spine_y0 $spine_y1]
set_io_pin_constraint -pin_names [port_names {fo_*}] \
  -region [format "right:%.2f-%.2f" $spine_y0 $spine_y1]
set register_ports [port_names {reg_clk reg_req reg_ack reg_we reg_addr* reg_wdata* reg_rdata*}]
set half [expr {[llength $register_ports] / 2}]
set_io_pin_constraint -pin_names [lrange $register_ports 0 [expr {$half - 1}]] \
  -region [format "top:%.2f-%.2f" $channel1_x0 [expr {$channel1_x0 + $channel}]]
set_io_pin_constraint -pin_names [lrange $register_ports $half end] \
  -region [format "top:%.2f-%.2f" $channel2_x0 [expr {$channel2_x0 + $channel}]]
set scan_ports [port_names {scan_*}]
set half [expr {[llength $scan_ports] / 2}]
set_io_pin_constraint -pin_names [lrange $scan_ports 0 [expr {$half - 1}]] \
  -region [format "bottom:%.2f-%.2f" $channel1_x0 [expr {$channel1_x0 + $channel}]]
set_io_pin_constraint -pin_names [lrange $scan_ports $half end] \
  -region [format "bottom:%.2f-%.2f" $channel2_x0 [expr {$channel2_x0 + $channel}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.096

source $::env(FLOW_DIR)/dsc_top/power_grid.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
report_design_area
