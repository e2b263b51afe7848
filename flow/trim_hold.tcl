# hold trim, sourced by a routed ECO at the fast corner, inside its incremental global route
# For each endpoint of SETUP_LIST (flow/setup_list.tcl, slow corner), hold buffers on its path are
# taken out, the ones with the most slow-corner delay per fast-corner delay first, while the
# endpoint's slow-corner setup slack is below SETUP_TARGET ps and its fast-corner hold slack
# stays at HOLD_KEEP ps or more after the removal, less a guard for the changed loads. Buffers
# that hold still needs, where they all stand behind the gate at which the short path joins the
# endpoint's long path, move ahead of that gate onto the short path's own input.
set target $::env(SETUP_TARGET)
set keep $::env(HOLD_KEEP)
set guard 2.0
set removals {}
set moves {}
set channel [open $::env(SETUP_LIST)]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line endpoint setup buffers
  if {![llength $buffers]} {
    continue
  }
  set first [get_pins -quiet "[lindex $buffers 0]/Y"]
  if {![llength $first]} {
    puts "hold trim: [lindex $buffers 0] is gone, $endpoint left as it is"
    continue
  }
  # the fast corner's hold path through the chain, and each buffer's delay on it
  set path [lindex [find_timing_paths -path_delay min -through $first] 0]
  set hold [get_property $path slack]
  set fast_delay [dict create]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      dict set fast_delay [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  set candidates {}
  foreach {inst slow} $buffers {
    if {![dict exists $fast_delay $inst]} {
      continue
    }
    set fast [dict get $fast_delay $inst]
    lappend candidates [list $inst $slow $fast [expr {$slow / max($fast, 1.0)}]]
  }
  set taken {}
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst slow fast
    if {$setup >= $target} {
      break
    }
    if {$hold - $fast - $guard >= $keep} {
      lappend taken $inst
      set setup [expr {$setup + $slow}]
      set hold [expr {$hold - $fast}]
    }
  }
  puts [format "hold trim: %s, %d of %d buffers out, setup %.1f ps, hold %.1f ps (predicted)" \
          $endpoint [llength $taken] [llength $candidates] $setup $hold]
  lappend removals {*}$taken

  # buffers that hold needs but that stand where the short path has joined the long one move back
  # onto the short path alone, ahead of the gate where the two meet
  if {$setup >= $target || [llength $taken] == [llength $candidates]} {
    continue
  }
  set points [get_property $path points]
  set chain {}
  set join ""
  for {set index [expr {[llength $points] - 2}]} {$index > 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $fast_delay $inst] && [lsearch -exact -index 0 $candidates $inst] >= 0} {
      lappend chain $inst
      continue
    }
    set join [get_property [lindex $points [expr {$index - 1}]] pin]
    break
  }
  set left {}
  foreach candidate $candidates {
    if {[lindex $candidate 0] ni $taken} {
      lappend left [lindex $candidate 0]
    }
  }
  if {$join eq "" || [lsort $chain] ne [lsort [concat $left $taken]]} {
    puts "hold trim: $endpoint, buffers not all behind one gate, left as they are"
    continue
  }
  set long_path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
  set long_pin ""
  foreach point [get_property $long_path points] {
    set pin [get_property $point pin]
    if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $join]]
        && [get_property $pin direction] eq "input"} {
      set long_pin [get_full_name $pin]
    }
  }
  if {$long_pin eq "" || $long_pin eq [get_full_name $join]} {
    puts "hold trim: $endpoint, the long and short paths enter [get_full_name [get_cells -of_objects $join]] alike, left as they are"
    continue
  }
  set masters {}
  foreach inst $left {
    lappend masters [get_property [get_cells $inst] ref_name]
  }
  lappend moves [list [get_full_name $join] $masters]
  lappend removals {*}$left
  puts "hold trim: $endpoint, [llength $left] buffers move ahead of [get_full_name $join], off the long path through $long_pin"
}
close $channel
# remove_buffers with an empty list takes every buffer of the design, so it is called only with names
# the nets on both sides of each removed buffer lose their wires, so that the router draws the
# merged net again
if {[llength $removals]} {
  set block [ord::get_db_block]
  set touched {}
  foreach name $removals {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched [$net getName]
      }
    }
  }
  remove_buffers {*}$removals
  set rewired 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "hold trim: wires of $rewired merged nets taken out for routing"
  # the resizer keeps a buffer that a port drives alone, so count what is gone
  set kept {}
  foreach name $removals {
    if {[$block findInst $name] ne "NULL"} {
      lappend kept $name
    }
  }
  puts "hold trim: [expr {[llength $removals] - [llength $kept]}] of [llength $removals] hold buffers removed, kept: $kept"
}

# the moved buffers, same cells, placed beside the gate and legalized with the rest held in place
if {[llength $moves]} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set inserted 0
  foreach move $moves {
    lassign $move join masters
    set split [string last / $join]
    set gate [$block findInst [string range $join 0 [expr {$split - 1}]]]
    set net [[$gate findITerm [string range $join [expr {$split + 1}] end]] getNet]
    set box [$gate getBBox]
    set micron [$block getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    foreach master $masters {
      insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins [get_pins $join] -location $location \
        -buffer_name hold_moved -net_name hold_moved
      incr inserted
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "hold trim: $inserted buffers moved ahead of [llength $moves] gates"
}
