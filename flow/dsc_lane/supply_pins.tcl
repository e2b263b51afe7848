# supply pins cut at the M5 straps that feed them
# The parent's drop analysis loads a block at the centre of each of its pin shapes. As one shape a
# strap, each M6 pin took all of its current at its midpoint, up to 5 um of M6 from the nearest strap
# of the parent. Cut halfway between the M5 straps of its net, each piece centres on the strap that
# carries the lane's current into it, and the metal is unchanged.
set block [ord::get_db_block]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set feeds {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend feeds [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set feeds [lsort -integer -unique $feeds]
  if {[llength $feeds] < 2} {
    error "supply pins: $net_name has [llength $feeds] M5 straps"
  }
  set cuts {}
  foreach left [lrange $feeds 0 end-1] right [lrange $feeds 1 end] {
    lappend cuts [expr {($left + $right) / 2}]
  }

  set pieces 0
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set edges [list $x0]
      foreach cut $cuts {
        if {$cut > $x0 && $cut < $x1} {
          lappend edges $cut
        }
      }
      lappend edges $x1
      foreach from [lrange $edges 0 end-1] to [lrange $edges 1 end] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $from $y0 $to $y1
        $bpin setPlacementStatus FIRM
        incr pieces
      }
    }
  }
  puts "supply pins: $net_name in $pieces pieces at [llength $feeds] M5 straps"
}
