add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channel rails, M5, M6 and M7 straps, M8 and M9 mesh for power alone
# straps of 1.6 um need 1.0 um to the other rail over a long run, so the pairs stand 1.2 um apart
# M5 and M7 both run upright, so M6 straps join them; joined directly, the two only meet where a
# strap of one lies over the other, and the via stack there leaves an M6 shape as long as the die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.2 -pitch 21.6 -offset 2.0
# M5 pairs at the row ends beside the tables
# rows stop at the tables' halos, where the regular pair can fall in the halo and leave up to 4.9 um
# of rail fed from one end only; a clock buffer at such a row end read the top's worst drop. Each
# row end with no regular pair within 1.5 um gets a pair of its own, as in the lane.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set halo 1.08
set pitch 5.4
set pair_offset 0.3
set pair_width 0.312
set row_ends {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set box [$inst getBBox]
  lappend row_ends [list [expr {[$box xMin] / double($dbu) - $halo}] west]
  lappend row_ends [list [expr {[$box xMax] / double($dbu) + $halo}] east]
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
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset -number_of_straps 1
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants 45 nm between cuts that the default arrays place 34 nm apart
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes joined on their M6 supply pins; the halo keeps the top's own M6 straps off the lanes' pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells dsc_lane -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# geometry tables
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram7_256x32 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
