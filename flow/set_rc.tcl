# wire values of the platform, with the clock on M5 as the tree is built there
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
