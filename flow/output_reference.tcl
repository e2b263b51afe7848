# output delays against a reference register, given to the router's timer as plain numbers
# the router's timer takes the reference register's early arrival for a -max output delay (with
# reconvergence credit) and its late arrival for -min; sign-off's OpenSTA takes the late arrival for
# -max and the early one for -min, without credit, so each delay here counts from that arrival instead

proc reference_arrival {pin clock kind} {
  set text [sta::redirect_string_begin]
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "output reference: no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {$kind eq "max" ? $late : $early}]
}

rename set_output_delay set_output_delay_plain
proc set_output_delay {args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [set_output_delay_plain {*}$args]
  }
  set pin [lindex [get_pins [lindex $args $at+1]] 0]
  set args [lreplace $args $at $at+1]
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {("-max" in $args) == ("-min" in $args)} {
    error "output reference: give either -max or -min in set_output_delay $args"
  }
  set kind [expr {"-min" in $args ? "min" : "max"}]
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {![string match -* $word]} {
      lappend positional $index
    }
  }
  if {[llength $positional] != 2} {
    error "output reference: expected a delay and ports in set_output_delay $args"
  }
  set delay_index [lindex $positional 0]
  set delay [expr {[lindex $args $delay_index] - [reference_arrival $pin [get_name [get_clocks $clock]] $kind]}]
  set_output_delay_plain {*}[lreplace $args $delay_index $delay_index $delay]
}
