.PHONY: scan-lane scan-top scan-top-lanes capture-lane capture-top

SCAN := $(BUILD)/scan
SCAN_SIMULATOR := poppy sim -nospecify --threads 4 --top scan_tb
SCAN_MEMORIES := sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv
SCAN_TEST := python3 tests/scan/run_scan.py --memories $(SCAN_MEMORIES) --simulator "$(SCAN_SIMULATOR)"

# the chains are stitched inside placement
$(LANE)/place.inputs: flow/scan_stitch.tcl
$(TOP)/place.inputs: flow/scan_stitch.tcl

# scan shift of each level, placed and final; the top's final netlist is that of $(TOP_FINAL), whose
# chains are those stitched at placement
scan-lane: $(LANE)/3_place.odb $(LANE)/6_final.odb tests/scan/run_scan.py tests/scan/scan_tb.sv
	$(SCAN_TEST) --level lane --netlist $(LANE)/3_place.v --chains $(LANE)/scan_chains.txt --work $(SCAN)/lane
	$(SCAN_TEST) --level lane --netlist $(LANE)/6_final.v --chains $(LANE)/scan_chains.txt --work $(SCAN)/lane_final

# poppy stopped on an internal fault with six lane netlists below the top, so the top runs
# with a stub of the lane whose chains are shift registers of the lane's own lengths
scan-top: $(TOP)/3_place.odb $(LANE)/3_place.odb $(TOP_FINAL)/6_final.odb $(LANE)/6_final.odb tests/scan/run_scan.py \
  tests/scan/scan_tb.sv
	$(SCAN_TEST) --level top --netlist $(TOP)/3_place.v --chains $(TOP)/scan_chains.txt \
	  --lane-netlist $(LANE)/3_place.v --lane-chains $(LANE)/scan_chains.txt --work $(SCAN)/top
	$(SCAN_TEST) --level top --netlist $(TOP_FINAL)/6_final.v --chains $(TOP)/scan_chains.txt \
	  --lane-netlist $(LANE)/6_final.v --lane-chains $(LANE)/scan_chains.txt --work $(SCAN)/top_final

# the top's final netlist over six copies of the lane's final netlist, run by hand
scan-top-lanes: $(TOP_FINAL)/6_final.odb $(LANE)/6_final.odb tests/scan/run_scan.py tests/scan/scan_tb.sv
	$(SCAN_TEST) --level top --real-lanes --netlist $(TOP_FINAL)/6_final.v --chains $(TOP)/scan_chains.txt \
	  --lane-netlist $(LANE)/6_final.v --lane-chains $(LANE)/scan_chains.txt --work $(SCAN)/top_final_lanes

# load, one capture cycle with scan_en low, and unload, against the values that the netlist's own logic gives;
# the top runs over six copies of the lane's netlist
CAPTURE_SIMULATOR := poppy sim -nospecify --threads 4 --top capture_tb
CAPTURE_TEST := python3 tests/scan/run_capture.py --kit $(KIT) --hold rst_n=1 --hold reg_rst_n=1 \
  --simulator "$(CAPTURE_SIMULATOR)"
CAPTURE_SOURCES := tests/scan/run_capture.py tests/scan/capture_tb.sv tests/scan/run_scan.py scripts/netlist.py \
  scripts/trace_chains.py

capture-lane: $(LANE)/6_final.odb $(CAPTURE_SOURCES)
	$(CAPTURE_TEST) --netlist $(LANE)/6_final.v --work $(SCAN)/capture_lane

capture-top: $(TOP_FINAL)/6_final.odb $(LANE)/6_final.odb $(CAPTURE_SOURCES)
	$(CAPTURE_TEST) --netlist $(TOP_FINAL)/6_final.v --lane-netlist $(LANE)/6_final.v --work $(SCAN)/capture_top
