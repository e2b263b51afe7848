add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over the macros' M4 pins, M6 straps as the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M5 pairs at the row ends
# rows stop at the macro halos and at the core's east edge, where the regular pair can fall in the halo
# or past the core and leave up to 4.6 um of rail fed from one end only. The clock tree puts its root
# buffers in the channels, so each row end with no regular pair within 1.5 um gets a pair of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set halo 1.08
set pitch 5.4
set pair_offset 0.3
set pair_width 0.312
set row_ends [list [list $core_x1 west]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu) - $halo}]
  set east [expr {[$box xMax] / double($dbu) + $halo}]
  if {$west > $core_x0 + 1.0} {
    lappend row_ends [list $west west]
  }
  if {$east < $core_x1 - 1.0} {
    lappend row_ends [list $east east]
  }
}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end x rows
  set position [expr {($x - $core_x0 - $pair_offset) / $pitch}]
  if {$rows eq "east"} {
    set gap [expr {$core_x0 + $pair_offset + ceil($position) * $pitch - $x}]
    set offset [expr {$x + 0.2 - $core_x0}]
  } else {
    set gap [expr {$x - ($core_x0 + $pair_offset + floor($position - $pair_width / $pitch) * $pitch + $pair_width)}]
    set offset [expr {$x - 0.2 - $pair_width - $core_x0}]
  }
  if {$gap > 1.5} {
    add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset -number_of_straps 1
  }
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# buffer macros
define_pdn_grid -name buffer_macros -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid buffer_macros -layers {M4 M5}

pdngen
