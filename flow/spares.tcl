set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# logic cells and signal ports by grid square, after global placement
# the ports count because the later stages put buffers beside them. A cell that global placement
# left over a macro counts at the macro's nearest edge, where legalization will take it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set spare_grid [expr {round($spare_pitch * $micron)}]
set squares [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edge [lindex [lsort -integer -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
      lassign $edge -> x y
      break
    }
  }
  dict lappend squares [list [expr {$x / $spare_grid}] [expr {$y / $spare_grid}]] [list $x $y]
}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $micron)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $micron)}]
  dict lappend squares [list [expr {$x / $spare_grid}] [expr {$y / $spare_grid}]] [list $x $y]
}

# pins of the named blocks count too, because repair puts tie cells and buffers beside them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $spare_pin_blocks} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend squares [list [expr {$x / $spare_grid}] [expr {$y / $spare_grid}]] [list $x $y]
  }
}

# rows near the logic count too, every fourth row at every 5 um up to 20 um from a point above,
# because repair and later fixes put cells where placement left none, such as the end of a row
# segment beside a block. They take the larger reach spare_row_reach, and they stand 2 um inside
# the segment's ends, so that a cluster there keeps to its segment.
set bin [expr {5 * $micron}]
set occupied [dict create]
dict for {key points} $squares {
  foreach point $points {
    set column [expr {[lindex $point 0] / $bin}]
    set row [expr {[lindex $point 1] / $bin}]
    for {set dx -4} {$dx <= 4} {incr dx} {
      for {set dy -4} {$dy <= 4} {incr dy} {
        dict set occupied [list [expr {$column + $dx}] [expr {$row + $dy}]] 1
      }
    }
  }
}
set row_step [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set row_sample [expr {5 * $micron}]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc spare_free {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {[$box xMin] + 2 * $micron}]
  set x1 [expr {[$box xMax] - 2 * $micron}]
  if {$x1 >= $x0} {
    lappend segments [list $y $x0 $x1]
  }
  if {([$box yMin] / $row_step) * $row_step != [$box yMin]} {
    continue
  }
  for {set x $x0} {$x <= $x1} {incr x $row_sample} {
    if {$x + $row_sample > $x1} {
      set x $x1
    }
    if {[dict exists $occupied [list [expr {$x / $bin}] [expr {$y / $bin}]]] && [spare_free $x $y $blocked]} {
      dict lappend squares [list [expr {$x / $spare_grid}] [expr {$y / $spare_grid}]] [list $x $y $spare_row_reach]
    }
  }
}

# cluster sites, fullest square first: a square takes clusters until everything in it lies
# within the reach of one, each at the point nearest the centre of what is still out of reach
set sites [dict create]
set order {}
dict for {key points} $squares {
  lappend order [list [llength $points] $key]
}
set cluster_sites {}
foreach entry [lsort -integer -decreasing -index 0 $order] {
  set key [lindex $entry 1]
  lassign $key column row
  while {1} {
    set near {}
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set neighbour [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[dict exists $sites $neighbour]} {
          lappend near {*}[dict get $sites $neighbour]
        }
      }
    }
    set open {}
    foreach point [dict get $squares $key] {
      lassign $point x y point_reach
      set covered 0
      if {$point_reach eq ""} {
        set point_reach $spare_reach
      }
      set point_reach [expr {$point_reach * $micron}]
      foreach site $near {
        if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $point_reach} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend open $point
      }
    }
    if {![llength $open]} {
      break
    }
    set sum_x 0
    set sum_y 0
    foreach point $open {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre_x [expr {$sum_x / [llength $open]}]
    set centre_y [expr {$sum_y / [llength $open]}]
    set nearest ""
    foreach point $open {
      set distance [expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set site $point
      }
    }
    dict lappend sites $key $site
    lappend cluster_sites $site
  }
}

# each site moves to the nearest point of a row segment that leaves the cluster room, since a
# cell over a block counts at the block's edge and a cell at a segment's end may sit there
set placeable {}
foreach site $cluster_sites {
  lassign $site x y
  set best ""
  foreach segment $segments {
    lassign $segment row_y x0 x1
    set nearest_x [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($nearest_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set moved [list $nearest_x $row_y]
    }
  }
  lappend placeable $moved
}
set cluster_sites $placeable

# one fixed mix a cluster, every input on the cluster's own tie cells
set spare_mix {
  inv INVx1_ASAP7_75t_R {A lo}
  buf BUFx2_ASAP7_75t_R {A lo}
  nand NAND2x1_ASAP7_75t_R {A hi B hi}
  nor NOR2x1_ASAP7_75t_R {A lo B lo}
  aoi AO22x1_ASAP7_75t_R {A1 lo A2 lo B1 lo B2 lo}
  oai OA22x2_ASAP7_75t_R {A1 hi A2 hi B1 hi B2 hi}
  xor XOR2x1_ASAP7_75t_R {A lo B lo}
  flop SDFHx1_ASAP7_75t_R {CLK lo D lo SI lo SE lo}
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clusters 0
set spare_gates 0
foreach site $cluster_sites {
  lassign $site x y
  set prefix spare_$clusters
  set ties [dict create]
  set placed {}
  foreach level {lo hi} master {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R} pin {L H} {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}_tie$level]
    set net [odb::dbNet_create $block ${prefix}_$level]
    [$tie findITerm $pin] connect $net
    dict set ties $level $net
    lappend placed $tie
  }
  foreach {kind master pins} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
    foreach {pin level} $pins {
      [$inst findITerm $pin] connect [dict get $ties $level]
    }
    lappend placed $inst
    incr spare_gates
  }

  # two rows centred on the site, so that a narrow channel keeps the cluster together
  set width 0
  foreach inst $placed {
    incr width [[$inst getMaster] getWidth]
  }
  set start [expr {-$width / 4}]
  set offsets [list $start $start]
  set index 0
  foreach inst $placed {
    set half [expr {2 * $index >= [llength $placed]}]
    $inst setLocation [expr {$x + [lindex $offsets $half]}] [expr {$y + $half * $row_height}]
    $inst setPlacementStatus PLACED
    lset offsets $half [expr {[lindex $offsets $half] + [[$inst getMaster] getWidth]}]
    incr index
  }
  incr clusters
}

# the gates stay as built; the flops stay free, because a dont_touch flop stops the tree builder
set_dont_touch [get_nets spare_*]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
puts [format "spares: %d clusters of %d gates, %d gates, on a %s um grid within %s um of all logic and %s um of all rows" \
  $clusters [expr {[llength $spare_mix] / 3}] $spare_gates $spare_pitch $spare_reach $spare_row_reach]
