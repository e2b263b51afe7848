# add offset to every figure of the values() tables of the timing group that starts at start
proc shift_tables {text start offset} {
  set end [string first "\n      \}" $text $start]
  set body [string range $text $start $end]
  set shifted ""
  set from 0
  foreach {whole figures} [regexp -all -inline -indices {values\(([^)]*)\)} $body] {
    lassign $figures first last
    foreach number [regexp -all -inline -indices -start $first -- {-?[0-9][0-9.eE+-]*} $body] {
      lassign $number low high
      if {$low > $last} {
        break
      }
      append shifted [string range $body $from [expr {$low - 1}]]
      append shifted [format %.2f [expr {[string range $body $low $high] + $offset}]]
      set from [expr {$high + 1}]
    }
  }
  append shifted [string range $body $from end]
  return [string replace $text $start $end $shifted]
}

# start of the pin's group
proc pin_group {text pin} {
  set start [string first "\n    pin(\"$pin\") \{" $text]
  if {$start < 0} {
    error "timing model: no pin $pin in the model"
  }
  return $start
}
# {start type first_figure} of each timing group of the pin whose type is one of types
proc arc_groups {text pin types} {
  set start [pin_group $text $pin]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set found {}
  set at $start
  while {[set at [string first "timing_type : " $text $at]] >= 0 && $at < $end} {
    set type [lindex [regexp -inline -start $at {timing_type : (\w+);} $text] 1]
    if {$type in $types} {
      set values [string first "values(\"" $text $at]
      set first [lindex [regexp -inline -start $values {values\("([-0-9.eE+]+)} $text] 1]
      lappend found [list [string last "timing() \{" $text $at] $type $first]
    }
    incr at
  }
  return $found
}

# timing model of the loaded block at this session's corner
# The timer puts the session's derates into the setup and hold arcs alone and writes the clock tree
# paths from the earliest and the latest register, which a reader with an ideal clock takes as the
# block's insertion. Both paths are set to the mean register arrival, from which the port budgets count.
# The inputs in latency_ignored are bounded without clock latency, so their setup arcs get back the
# capture register's early insertion, which the timer takes off every check arc.
proc write_block_model {library file {latency_ignored {}}} {
  set credits {}
  foreach port $latency_ignored {
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $ends] != 1} {
      error "timing model: no path from $port"
    }
    set clock_pin [get_property [lindex $ends 0] endpoint_clock_pin]
    dict set credits $port [get_property $clock_pin arrival_min_rise]
  }
  set means {}
  foreach clock [all_clocks] {
    set mean [mean_clock_arrival [get_name $clock]]
    if {$mean <= 0.0} {
      error "timing model: no register arrival of [get_name $clock]"
    }
    dict set means [get_name [get_property $clock sources]] $mean
  }

  write_timing_model -library_name $library $file
  set channel [open $file]
  set text [read $channel]
  close $channel

  dict for {pin mean} $means {
    foreach group [lsort -decreasing -integer -index 0 [arc_groups $text $pin {min_clock_tree_path max_clock_tree_path}]] {
      lassign $group start type first
      set text [shift_tables $text $start [expr {$mean - $first}]]
      puts "timing model: $pin $type [format %.2f $first] -> [format %.2f $mean] ps"
    }
  }
  dict for {port credit} $credits {
    foreach group [lsort -decreasing -integer -index 0 [arc_groups $text $port {setup_rising recovery_rising}]] {
      set text [shift_tables $text [lindex $group 0] $credit]
      puts "timing model: $port [lindex $group 1] +[format %.2f $credit] ps"
    }
  }

  set header "/* clock tree paths at the mean register arrival[expr {[dict size $credits] ? ", latency-free setup arcs on [dict keys $credits]" : ""}], by flow/timing_model.tcl */"
  set channel [open $file w]
  puts -nonewline $channel [regsub {\n} $text "\n$header\n"]
  close $channel
}
