set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set micron [$block getDbUnitsPerMicron]
set scan_slice [expr {2 * $micron}]
set scan_spacing [expr {60 * $micron}]
set scan_repeater_master [$db findMaster BUFx4_ASAP7_75t_SL]
set scan_repeaters 0
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# clock port behind buffers and clock gates
proc scan_clock_root {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_roots($name)]} {
    return $::scan_clock_roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set root [scan_clock_root [[$inst findITerm A] getNet]]
    } else {
      # an inverter would make a falling-edge flop, which the chains do not allow
      error "scan: clock net $name is driven by $master [$inst getName]"
    }
  }
  if {$root eq ""} {
    error "scan: clock net $name has no driver"
  }
  set ::scan_clock_roots($name) $root
  return $root
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# slices of 2 um along one axis in order, each walked the other way from the last, starting or
# ending nearest the given point
proc scan_serpentine {flops axis ascending {start ""} {finish ""}} {
  set other [expr {1 - $axis}]
  set slices [dict create]
  foreach flop $flops {
    dict lappend slices [expr {[lindex $flop $axis] / $::scan_slice}] $flop
  }
  set best ""
  foreach first_forward {1 0} {
    set order {}
    set forward $first_forward
    foreach key [lsort -integer [expr {$ascending ? "-increasing" : "-decreasing"}] [dict keys $slices]] {
      set slice [lsort -integer -index $other [dict get $slices $key]]
      if {!$forward} {
        set slice [lreverse $slice]
      }
      lappend order {*}$slice
      set forward [expr {!$forward}]
    }
    set miss 0
    if {$start ne "" && [llength $order] > 0} {
      set miss [scan_distance $start [lindex $order 0]]
    } elseif {$finish ne "" && [llength $order] > 0} {
      set miss [scan_distance [lindex $order end] $finish]
    }
    if {$best eq "" || $miss < $best} {
      set best $miss
      set best_order $order
    }
  }
  return $best_order
}

# the main clock's flops in chains of the given sizes, each starting and ending on the port side.
# A cut across the port edge makes bands by x, walked out along their west half and back along
# their east half. A cut along it makes strips by y, walked from scan_in away from scan_out along
# the near half, past both ports along the far half, and back to scan_out along the near half.
proc scan_cut {flops sizes cut upward in_point out_point} {
  set in_x [lindex $in_point 0]
  set out_x [lindex $out_point 0]
  set sorted [lsort -integer -index [expr {$cut eq "across" ? 0 : 1}] $flops]
  set west [expr {$in_x <= $out_x ? 1 : -1}]
  set chains {}
  set first 0
  foreach size $sizes {
    set part [lrange $sorted $first [expr {$first + $size - 1}]]
    incr first $size
    if {$cut eq "across"} {
      set half [expr {($size + 1) / 2}]
      set order [scan_serpentine [lrange $part 0 [expr {$half - 1}]] 1 $upward $in_point]
      lappend order {*}[scan_serpentine [lrange $part $half end] 1 [expr {!$upward}] "" $out_point]
    } else {
      set part [lsort -integer -index 1 $part]
      if {!$upward} {
        set part [lreverse $part]
      }
      set half [expr {$size / 2}]
      set outward {}
      set inward {}
      set passing [lrange $part $half end]
      foreach flop [lrange $part 0 [expr {$half - 1}]] {
        set x [expr {$west * [lindex $flop 0]}]
        if {$x < $west * $in_x} {
          lappend outward $flop
        } elseif {$x >= $west * $out_x} {
          lappend inward $flop
        } else {
          lappend passing $flop
        }
      }
      set order [scan_serpentine $outward 0 [expr {$west < 0}] $in_point]
      lappend order {*}[scan_serpentine $passing 0 [expr {$west > 0}]]
      lappend order {*}[scan_serpentine $inward 0 [expr {$west < 0}] "" $out_point]
    }
    lappend chains $order
  }
  return $chains
}

# a link longer than 60 um gets repeaters along an L, the first beside its driver and the
# vertical leg first from a port. The functional constraints time the scan paths at the core
# clock, and placement repair has already run.
proc scan_repeat {net from to name} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [scan_distance $from $to]
  if {$length <= $::scan_spacing} {
    return $net
  }
  set count [expr {int(ceil(double($length) / $::scan_spacing))}]
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {double($index) / $count * $length}]
    if {[lindex $from 2] eq "port"} {
      set dy [expr {min($along, abs($y1 - $y0))}]
      set dx [expr {$along - $dy}]
    } else {
      set dx [expr {min($along, abs($x1 - $x0))}]
      set dy [expr {$along - $dx}]
    }
    set x [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}]
    set y [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]
    set repeater [odb::dbInst_create $block $::scan_repeater_master ${name}_$index]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$index]
    [$repeater findITerm Y] connect $net
    incr ::scan_repeaters
  }
  return $net
}

proc scan_port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] port]
}

# free scan ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit] && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend ports $bit
  }
}
set ports [lsort -integer $ports]
if {[llength $ports] != $chain_count} {
  error "scan: [llength $ports] free scan_in ports, $chain_count needed"
}
set in_x 0
set out_x 0
set port_y 0
foreach bit $ports {
  lassign [scan_port_location "scan_in\[$bit\]"] x y
  incr in_x [expr {$x / $chain_count}]
  incr port_y [expr {$y / $chain_count}]
  incr out_x [expr {[lindex [scan_port_location "scan_out\[$bit\]"] 0] / $chain_count}]
}
set in_point [list $in_x $port_y]
set out_point [list $out_x $port_y]
set die [$block getDieArea]
set upward [expr {$port_y < ([$die yMin] + [$die yMax]) / 2}]

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst $clock]
}
set total 0
set main_clock ""
dict for {clock flops} $domains {
  incr total [llength $flops]
  if {$main_clock eq "" || [llength $flops] > [llength [dict get $domains $main_clock]]} {
    set main_clock $clock
  }
}
if {$total < 2 * $chain_count} {
  error "scan: only $total scan flops"
}
set main [dict get $domains $main_clock]

# both cuts, keeping the one whose chain ends lie nearer the ports. Another clock's flops go into
# the middle of the chain that passes nearest, between two lockup latches, so that every scan
# port sees the main clock alone.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set best_reach ""
foreach cut {across along} {
  set even {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend even [expr {[llength $main] / $chain_count + ($chain < [llength $main] % $chain_count)}]
  }
  set trial [scan_cut $main $even $cut $upward $in_point $out_point]
  set sizes $lengths
  set groups {}
  dict for {clock flops} $domains {
    if {$clock eq $main_clock} {
      continue
    }
    set centre {0 0}
    foreach flop $flops {
      lset centre 0 [expr {[lindex $centre 0] + [lindex $flop 0] / [llength $flops]}]
      lset centre 1 [expr {[lindex $centre 1] + [lindex $flop 1] / [llength $flops]}]
    }
    set nearest ""
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      foreach flop [lindex $trial $chain] {
        set distance [scan_distance $flop $centre]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          set home $chain
        }
      }
    }
    lset sizes $home [expr {[lindex $sizes $home] - [llength $flops]}]
    lappend groups $home $flops
  }
  foreach size $sizes {
    if {$size < 2} {
      error "scan: no room in a chain for the other clock domains"
    }
  }
  set chains [scan_cut $main $sizes $cut $upward $in_point $out_point]
  foreach {home flops} $groups {
    set order [lindex $chains $home]
    set split 0
    set nearest ""
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
      set distance [scan_distance [lindex $order $index] [lindex $flops 0]]
      foreach flop $flops {
        set distance [expr {min($distance, [scan_distance [lindex $order $index] $flop])}]
      }
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set split $index
      }
    }
    set group [scan_serpentine $flops 1 $upward]
    if {[scan_distance [lindex $order $split] [lindex $group end]] < [scan_distance [lindex $order $split] [lindex $group 0]]} {
      set group [lreverse $group]
    }
    lset chains $home [concat [lrange $order 0 $split] $group [lrange $order [expr {$split + 1}] end]]
  }
  set reach 0
  foreach order $chains {
    set reach [expr {max($reach, [scan_distance $in_point [lindex $order 0]], [scan_distance [lindex $order end] $out_point])}]
  }
  puts [format "scan: cut %s, chain ends up to %.1f um from their ports" $cut [expr {double($reach) / $micron}]]
  if {$best_reach eq "" || $reach < $best_reach} {
    set best_reach $reach
    set best_chains $chains
  }
}
set chains $best_chains

# remove the ties behind the scan outputs
foreach bit $ports {
  set port_net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$bit\] is driven by [[$driver getMaster] getName] [$driver getName]"
    }
    odb::dbInst_destroy $driver
    foreach net $inputs {
      set loads 0
      set ties {}
      foreach pin [$net getITerms] {
        if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
          lappend ties [$pin getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
      }
    }
  }
}

# stitch
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "chain\tposition\tflop\tclock"
set lockup_file [open $::env(RESULTS_DIR)/scan_lockups.txt w]
puts $lockup_file "chain\tafter\tlatch\tclock"
set lockups 0
foreach bit $ports order $chains {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set location [scan_port_location "scan_in\[$bit\]"]
  set position 0
  set previous ""
  set latches 0
  foreach flop $order {
    lassign $flop x y inst clock
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      # the latch opens while the launching clock is low, which gives the next domain half a period of hold
      set latch_name scan_lockup_${bit}_[incr latches]
      set latch [odb::dbInst_create $block $lockup_master $latch_name]
      $latch setLocation {*}[lrange $location 0 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[[lindex $previous 2] findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block ${latch_name}_q]
      [$latch findITerm Q] connect $net
      puts $lockup_file "$bit\t$position\t$latch_name\t[lindex $previous 3]"
      incr lockups
    }
    set net [scan_repeat $net $location [list $x $y] scan_repeater_${bit}_$position]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    set location [list $x $y]
    incr position
    puts $list_file "$bit\t$position\t[string map {\\ {}} [$inst getName]]\t$clock"
    set previous $flop
  }
  set port_location [scan_port_location "scan_out\[$bit\]"]
  set net [scan_repeat $net $location $port_location scan_repeater_${bit}_$position]
  set buffer [odb::dbInst_create $block $scan_repeater_master scan_out_buffer_$bit]
  $buffer setLocation {*}[lrange $port_location 0 1]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$bit\]"] getNet]
  puts "scan: chain $bit, [llength $order] flops"
}
close $list_file
close $lockup_file
puts "scan: $total flops in $chain_count chains on scan_in\[[lindex $ports 0]:[lindex $ports end]\], $lockups lockup latches, $scan_repeaters repeaters"
