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

# slow corner only: the flow closes setup here and checks hold at the fast corner in its reports
foreach liberty [lsort [glob $kit_dir/lib/*_SS_*.lib]] {
  read_liberty $liberty
}
foreach liberty [glob -nocomplain $kit_dir/lib/fakeram7_*.lib] {
  read_liberty $liberty
}
foreach block_lib [split [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]] {
  if {$block_lib ne ""} {
    read_liberty $block_lib
  }
}
