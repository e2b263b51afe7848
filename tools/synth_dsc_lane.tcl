source [file join [file dirname [info script]] synth_common.tcl]
lassign $argv kit out

set_thread_count 8
read_approved_libraries $kit fakeram7_128x64
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# registers keep their names, values and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_design_sources designs/dsc_lane.json dsc_lane
read_sdc -read_dir /opt/signoff constraints/dsc_lane.func.sdc

# clock gates only where the source places dsc_clock_gate, each kept even if its enable turns out constant;
# inferred gates would tie their test enable low and cut the scan chains
set_clock_gating -off
set_dont_touch [get_cells -hierarchical *.u_icg]

synthesize -effort high -stages $out/stages
write_results $out
