source $::env(FLOW_DIR)/read_kit.tcl
read_def $::env(DEF_FILE)

# the patch's nets in one colour and its spares in another, over the area that they span
set block [ord::get_db_block]
set channel [open $::env(PATCH_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $names {
  set net [$block findNet $name]
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      select -type Inst -name [$inst getName] -highlight 1
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
}
set micron [$block getDbUnitsPerMicron]
set margin [expr {10 * $micron}]
save_image -resolution 0.06 -area [list [expr {($x0 - $margin) / $micron}] [expr {($y0 - $margin) / $micron}] \
  [expr {($x1 + $margin) / $micron}] [expr {($y1 + $margin) / $micron}]] $::env(IMAGE_FILE)
exit
