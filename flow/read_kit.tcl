set kit_dir $::env(KIT_DIR)

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro_lef [glob -nocomplain $kit_dir/lef/fakeram7_*.lef] {
  read_lef $macro_lef
}
foreach block_lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  if {$block_lef ne ""} {
    read_lef $block_lef
  }
}

# one corner a session, the slow one unless named
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach liberty [lsort [glob $kit_dir/lib/*_${corner}_*.lib]] {
  read_liberty $liberty
}
foreach liberty [glob -nocomplain $kit_dir/lib/fakeram7_*.lib] {
  read_liberty $liberty
}
foreach block_lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? [string map [list CORNER $corner] $::env(BLOCK_LIBS)] : ""}]] {
  if {$block_lib ne ""} {
    read_liberty $block_lib
  }
}
