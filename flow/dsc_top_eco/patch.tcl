source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# nets of the frozen layout that the patch reads
# their names are those of release 1.1's database, which the checksums hold fixed
set source_nets {
  register_access_n net17449
  access_cycle_n _045727_
  load_enable _046060_
  load_enable_n net4627
  word0 _018662_
  word0_n net1432
  word1 _018663_
  word2_n net16943
  word3_n net1433
  read_data1 _031356_
  read_data3_next _058039_
  error0_n _000067_
  error1_n _000068_
  error2_n _000069_
  error3_n _000070_
  error4_n _000071_
}

# register map revision 1.2, as gates on the spares
# ID bits 1:0 read 2'b10, and STATUS bit 3 reads the OR of the ERROR bits. eco_register_cycle is high
# in the ACCESS cycle of a register access, the cycle in which read_data loads (load_enable). It
# comes from the state register and arrives late, so it enters each change through one gate, and
# the word decodes eco_id and eco_status, from the access registers, take two.
# Bits 0 and 1 change through the hold inputs of the AO32 mux cells that drive their D pins, which
# are far from critical, so that the decode paths into read_data keep their slack: the AO32 of bit 0
# loses its load term in an ID read, and the AO32 of bit 1 has its hold term forced. Bit 3 takes an
# OR at its D pin from the cluster beside the flop.
# A spare takes a signal on both inputs of a pair where the pair's other input would need the other
# tie, so that no input moves between the cluster's tie nets.
# each gate: kind, output net, inputs, and the pins of the frozen cells that the output takes over
set gates {
  oai  eco_read_data3_next    {A1 read_data3_next A2 eco_status_error B1 TIE B2 TIE}
       {{u_reg_block.read_data[3]$_DFFE_PP_} D}
  nor  eco_status_error       {A eco_register_cycle_n B eco_status_any_n}
       {}
  oai  eco_read_data0_load    {A1 load_enable A2 load_enable B1 eco_register_cycle_n B2 eco_id_n}
       {_100655_ A2}
  aoi  eco_read_data1_keep    {A1 eco_register_cycle A2 eco_id B1 load_enable_n B2 load_enable_n}
       {_098386_ A2 _098386_ A3}
  aoi  eco_read_data1_hold    {A1 eco_register_cycle A2 eco_id B1 read_data1 B2 read_data1}
       {_098386_ A1}
  nor  eco_register_cycle     {A register_access_n B access_cycle_n}
       {}
  inv  eco_register_cycle_n   {A eco_register_cycle}
       {}
  nor  eco_word01_low         {A word0 B word1}
       {}
  oai  eco_word23_low         {A1 word2_n A2 word2_n B1 word3_n B2 word3_n}
       {}
  aoi  eco_id                 {A1 eco_word01_low A2 eco_word23_low B1 TIE B2 TIE}
       {}
  nand eco_id_n               {A eco_word01_low B eco_word23_low}
       {}
  nor  eco_word1_low          {A word0_n B word1}
       {}
  nand eco_status_n           {A eco_word1_low B eco_word23_low}
       {}
  oai  eco_status_any_n       {A1 eco_status_n A2 eco_error_none B1 TIE B2 TIE}
       {}
  nand eco_error01            {A error0_n B error1_n}
       {}
  nand eco_error23            {A error2_n B error3_n}
       {}
  nor  eco_error03_none       {A eco_error01 B eco_error23}
       {}
  aoi  eco_error_none         {A1 eco_error03_none A2 error4_n B1 TIE B2 TIE}
       {}
}

set micron [$block getDbUnitsPerMicron]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

# source nets
set nets [dict create]
dict for {name net_name} $source_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "net $net_name ($name) is not in the frozen layout"
  }
  dict set nets $name $net
  set driver [driver_of $net]
  puts [format "source %-20s %-10s driven by %s (%s)" $name $net_name [$driver getName] [[$driver getMaster] getName]]
}

# free spares by kind: every input still on its cluster's tie nets
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(nor|nand|inv|aoi|oai)$} [$inst getName] -> cluster kind]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free $kind $inst
  }
}

# spares for the gates: the least total wire, counted as the half perimeter of each new net and the
# distance from each read net's driver, found by moving one gate at a time to a free spare of its kind
# or swapping two gates of a kind while that gains; the start is the order of the list above
set fixed_points [dict create]
foreach {kind output pins sinks} $gates {
  set points {}
  dict for {pin name} $pins {
    if {$name ne "TIE" && [dict exists $nets $name]} {
      lappend points [centre [driver_of [dict get $nets $name]]]
    }
  }
  foreach {inst_name pin} $sinks {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "cell $inst_name is not in the frozen layout"
    }
    lappend points [centre $inst]
  }
  dict set fixed_points $output $points
}

# the gates on eco_register_cycle's paths, and the OR at bit 3's D pin, lie on late paths, so their
# wire counts ten times
set critical_gates {eco_read_data3_next eco_status_error eco_read_data0_load eco_read_data1_keep eco_read_data1_hold
  eco_register_cycle eco_register_cycle_n}

proc patch_wire {assignment} {
  global gates fixed_points critical_gates
  set total 0
  foreach {kind output pins sinks} $gates {
    set here [dict get $assignment $output]
    set xs [list [lindex $here 0]]
    set ys [list [lindex $here 1]]
    foreach {other_kind other other_pins other_sinks} $gates {
      if {$output in [dict values $other_pins]} {
        set there [dict get $assignment $other]
        lappend xs [lindex $there 0]
        lappend ys [lindex $there 1]
      }
    }
    set weight [expr {$output in $critical_gates ? 10 : 1}]
    foreach point [dict get $fixed_points $output] {
      set total [expr {$total + $weight * (abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1]))}]
    }
    set total [expr {$total + $weight * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  }
  return $total
}

set choice [dict create]
set assignment [dict create]
foreach {kind output pins sinks} $gates {
  set points [dict get $fixed_points $output]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  if {[llength $points]} {
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
  }
  set best ""
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind for $output"
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  dict set choice $output $best
  dict set assignment $output [centre $best]
}

set cost [patch_wire $assignment]
set start_cost $cost
set gained 1
while {$gained} {
  set gained 0
  foreach {kind output pins sinks} $gates {
    foreach candidate [concat [dict get $free $kind] [dict keys $choice]] {
      set trial $assignment
      if {[string match eco_* $candidate]} {
        set other $candidate
        if {$other eq $output || [lindex [lsearch -inline -exact -index 1 [lmap {k o p s} $gates {list $k $o}] $other] 0] ne $kind} {
          continue
        }
        dict set trial $output [dict get $assignment $other]
        dict set trial $other [dict get $assignment $output]
      } else {
        dict set trial $output [centre $candidate]
      }
      set trial_cost [patch_wire $trial]
      if {$trial_cost < $cost} {
        if {[string match eco_* $candidate]} {
          set spare [dict get $choice $output]
          dict set choice $output [dict get $choice $other]
          dict set choice $other $spare
        } else {
          dict set free $kind [concat [lsearch -all -inline -not -exact [dict get $free $kind] $candidate] \
            [list [dict get $choice $output]]]
          dict set choice $output $candidate
        }
        set assignment $trial
        set cost $trial_cost
        set gained 1
      }
    }
  }
}
puts [format "patch wire estimate: %.1f um from %.1f um" [expr {double($cost) / $micron}] [expr {double($start_cost) / $micron}]]

set used [dict create]
set placed [dict create]
set report [open $results/eco_patch.txt w]
puts $report "gate\tspare\tcell\tx_um\ty_um\tdrives"
foreach {kind output pins sinks} $gates {
  set best [dict get $choice $output]
  dict set used $output $best
  dict set placed $output [list $best $pins $sinks]
  lassign [centre $best] sx sy
  puts $report [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $output [$best getName] [[$best getMaster] getName] \
    [expr {double($sx) / $micron}] [expr {double($sy) / $micron}] \
    [expr {[llength $sinks] ? [join $sinks /] : "patch"}]]
}
close $report

# nets and connections
# spares and their tie nets are kept from repair by dont_touch, which also bars new connections: it
# is lifted for the change and set again, since they stay fixed parts of the layout
dict for {output entry} $placed {
  dict set nets $output [odb::dbNet_create $block $output]
}
set left {}
dict for {output entry} $placed {
  lassign $entry best pins sinks
  set net [dict get $nets $output]
  $best setDoNotTouch 0
  regexp {^spare_(\d+)_} [$best getName] -> cluster
  set ties {}
  foreach tie [list spare_${cluster}_lo spare_${cluster}_hi] {
    set tie_net [$block findNet $tie]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
      lappend ties $tie_net
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  dict for {pin name} $pins {
    if {$name eq "TIE"} {
      continue
    }
    set iterm [$best findITerm $pin]
    $iterm disconnect
    $iterm connect [dict get $nets $name]
  }
  $best setDoNotTouch 1
  foreach tie_net $ties {
    $tie_net setDoNotTouch 1
  }

  # the pins that the gate takes over, and the nets that they leave
  foreach {inst_name pin} $sinks {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] ni $left} {
      lappend left [$old getName]
    }
    $iterm disconnect
    $iterm connect $net
  }
}

# nets whose pins changed: the patch's own, the nets that it reads or that its gates took pins from,
# and the tie nets of the spares used
set changed $left
dict for {name net} $nets {
  if {[$net getName] ni $changed} {
    lappend changed [$net getName]
  }
}
dict for {output inst} $used {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  foreach tie [list spare_${cluster}_lo spare_${cluster}_hi] {
    if {[$block findNet $tie] ne "NULL" && $tie ni $changed} {
      lappend changed $tie
    }
  }
}
set channel [open $results/eco_nets.txt w]
foreach name [lsort $changed] {
  puts $channel $name
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $channel
puts "patch: [dict size $used] spares, [llength $changed] nets to route"

write_db $results/6_1_patch.odb
write_def $results/6_1_patch.def
write_verilog $results/6_1_patch.v
