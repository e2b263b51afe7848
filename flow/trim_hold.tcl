# hold trim, sourced by a routed ECO at the fast corner, inside its incremental global route
# For each endpoint of SETUP_LIST (flow/setup_list.tcl, slow corner), hold buffers on its path are
# taken out, the ones with the most slow-corner delay per fast-corner delay first, while the
# endpoint's slow-corner setup slack is below SETUP_TARGET ps and its fast-corner hold slack
# stays at HOLD_KEEP ps or more after the removal, less a guard for the changed loads.
set target $::env(SETUP_TARGET)
set keep $::env(HOLD_KEEP)
set guard 2.0
set removals {}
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
