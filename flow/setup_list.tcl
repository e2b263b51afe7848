# slow-corner list for the hold trim of the routed ECO (flow/trim_hold.tcl)
# The hold stages run at the fast corner alone and cannot see what their buffers cost at the slow
# corner. This session times the routed database at the slow corner and writes, for each endpoint
# whose setup slack is below SETUP_TARGET ps, its slack and the hold buffers on its worst path with
# their delays here. Input: ROUTED_DB and its extraction ROUTED_SPEF. Output: SETUP_LIST.
source $::env(FLOW_DIR)/read_kit.tcl
read_db $::env(ROUTED_DB)
source $::env(FLOW_DIR)/set_rc.tcl
source $::env(TIMER_SETUP)

set parasitics $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $parasitics
report_worst_slack -max

set target $::env(SETUP_TARGET)
set out [open $::env(SETUP_LIST) w]
puts $out "# endpoint setup_slack_ps {hold_buffer delay_ps ...}, at the slow corner, from [file tail $::env(ROUTED_DB)]"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $target -sort_by_slack] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set buffers {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set inst_name [get_full_name $inst]
      if {[string match "hold*" $inst_name] && [get_property [get_lib_cells -of_objects $inst] is_buffer]} {
        lappend buffers $inst_name [format %.3f [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  puts $out [list $endpoint [format %.3f $slack] $buffers]
  incr count
}
close $out
puts "setup list: $count endpoints below $target ps at the slow corner"
