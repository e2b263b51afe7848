proc json_strings {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    return {}
  }
  return [lmap item [regexp -all -inline {"[^"]*"} $body] { string trim $item "\"" }]
}

# design.json when it is there, else every file in rtl/
proc read_design_sources {description top args} {
  if {[file exists $description]} {
    set channel [open $description]
    set text [read $channel]
    close $channel
    if {[regexp {"top"\s*:\s*"([^"]+)"} $text -> named] && $named ne $top} {
      error "$description names top $named, expected $top"
    }
    set files [json_strings $text files]
    set includes [json_strings $text inc]
    set defines [json_strings $text defines]
    puts "sources: [llength $files] files from $description"
  } else {
    set files [lsort [glob rtl/*.sv rtl/*.v]]
    set includes {rtl}
    set defines {}
    puts "sources: [llength $files] files from rtl/, $description is missing"
  }
  if {![llength $files]} {
    error "no source files for $top"
  }
  set options [list -top $top]
  foreach folder $includes {
    lappend options -include $folder
  }
  foreach define $defines {
    lappend options -define $define
  }
  read_rtl {*}$options {*}$args $files
}

# slow corner of the approved kit, rvt first so that it sets the units and wins ties, macros last
proc read_approved_libraries {kit macros} {
  foreach flavour {RVT LVT SLVT} {
    foreach liberty [lsort [glob $kit/lib/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib]] {
      read_liberty $liberty
    }
  }
  foreach macro $macros {
    read_liberty $kit/lib/$macro.lib
  }
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $kit/lef/$macro.lef
  }

  # the scan swap has twins for DFFHQNx1 to x3 only, and the design has no latch
  set_dont_use {SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*}
}

proc write_results {out} {
  write_netlist $out/synth.v
  report_results > $out/synth_results.txt
  report_cell_usage > $out/synth_stat.txt
  report_design_area > $out/synth_area.txt
  report_checks -path_count 20 > $out/synth_paths.txt
  report_estimate -path_count 4 > $out/synth_estimate.txt
  write_register_record $out/synth_registers.tsv
}
