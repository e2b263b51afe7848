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
read_def $::env(DEF_FILE)
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}] $::env(IMAGE_FILE)
