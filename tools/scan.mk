.PHONY: scan-lane scan-top

SCAN := $(BUILD)/scan
SCAN_SIMULATOR := poppy sim -nospecify --threads 4 --top scan_tb
SCAN_MEMORIES := sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv
SCAN_TEST := python3 tests/scan/run_scan.py --memories $(SCAN_MEMORIES) --simulator "$(SCAN_SIMULATOR)"

# the chains are stitched inside placement
$(LANE)/place.inputs: flow/scan_stitch.tcl
$(TOP)/place.inputs: flow/scan_stitch.tcl

# scan shift of each level, placed and final
scan-lane: $(LANE)/3_place.odb $(LANE)/6_final.odb tests/scan/run_scan.py tests/scan/scan_tb.sv
	$(SCAN_TEST) --level lane --netlist $(LANE)/3_place.v --chains $(LANE)/scan_chains.txt --work $(SCAN)/lane
	$(SCAN_TEST) --level lane --netlist $(LANE)/6_final.v --chains $(LANE)/scan_chains.txt --work $(SCAN)/lane_final

# poppy stopped on an internal fault with six lane netlists below the top, so the top runs
# with a stub of the lane whose chains are shift registers of the lane's own lengths
scan-top: $(TOP)/3_place.odb $(LANE)/3_place.odb $(TOP)/6_final.odb $(LANE)/6_final.odb tests/scan/run_scan.py \
  tests/scan/scan_tb.sv
	$(SCAN_TEST) --level top --netlist $(TOP)/3_place.v --chains $(TOP)/scan_chains.txt \
	  --lane-netlist $(LANE)/3_place.v --lane-chains $(LANE)/scan_chains.txt --work $(SCAN)/top
	$(SCAN_TEST) --level top --netlist $(TOP)/6_final.v --chains $(TOP)/scan_chains.txt \
	  --lane-netlist $(LANE)/6_final.v --lane-chains $(LANE)/scan_chains.txt --work $(SCAN)/top_final
