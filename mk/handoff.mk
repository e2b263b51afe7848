.PHONY: chain-list scan-trace handoff handoff-abstracts handoff-cases

# every chain of the top as the tester sees it, for pattern generation; the chains are stitched at
# placement, and a metal fix of the final top adds no flop to them
chain-list: $(TOP_FINAL)/6_final.odb $(LANE)/6_final.odb scripts/chain_list.py
	python3 scripts/chain_list.py --top-chains $(TOP)/scan_chains.txt --top-lockups $(TOP)/scan_lockups.txt \
	  --lane-chains $(LANE)/scan_chains.txt --top-netlist $(TOP_FINAL)/6_final.v --out $(TOP_FINAL)/scan_chains_ports.txt

# every chain traced through the final netlists of both levels, against the chain list
scan-trace: chain-list scripts/trace_chains.py scripts/netlist.py
	python3 scripts/trace_chains.py --chains $(TOP_FINAL)/scan_chains_ports.txt --netlist $(TOP_FINAL)/6_final.v \
	  --lane-netlist $(LANE)/6_final.v --kit $(KIT)

# views for chip integration, from each level's final database
# every view is read back: LEF and GDS in KLayout, Liberty, netlists and SPEF in OpenSTA
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TIMER := sta -no_init -exit
HANDOFF_CHECK := python3 scripts/check_handoff.py
HANDOFF_LANES := u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5

# $(1) design, $(2) its build folder, $(3) views of blocks inside it, $(4) supply pin layer,
# $(5) layers the abstract must block, $(6) blocks the GDS must hold, $(7) reset inputs, bounded with the
# clock latency ignored
define handoff_level
$(HANDOFF)/$(1)/views.inputs: $(2)/6_final.odb flow/handoff.tcl flow/timing_model.tcl flow/read_kit.tcl flow/set_rc.tcl \
  constraints/$(1).views.sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(1).$(mode).sdc) scripts/boundary_sdc.tcl $(3) FORCE
	$$(inputs_stamp)

# timing model, abstract and supply netlist, one corner a session, then the constraints at the boundary
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/views.inputs
	rm -f $(HANDOFF)/$(1)/*.lib $(HANDOFF)/$(1)/*.sdc $(HANDOFF)/$(1)/*.latency
	for corner in $(HANDOFF_CORNERS); do \
	  KIT_DIR=$(KIT) FLOW_DIR=flow RESULTS_DIR=$(2) SDC_FILE=constraints/$(1).views.sdc HANDOFF_DIR=$(HANDOFF)/$(1) \
	    RESET_INPUTS="$(7)" $(if $(3),BLOCK_LEFS=$(LANE)/views/dsc_lane.lef BLOCK_LIBS=$(LANE)/views/dsc_lane_CORNER.lib) \
	    CORNER=$$$$corner $(PNR) -log $(HANDOFF)/$(1)/views_$$$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    tclsh scripts/boundary_sdc.tcl constraints/$(1).$$$$mode.sdc $(HANDOFF)/$(1)/$(1)_$$$$corner.latency \
	      $(HANDOFF)/$(1)/$(1)_$$$${mode}_$$$$corner.sdc || exit 1; \
	  done; \
	done

# layout, netlist and parasitics as the final stage wrote them; ASAP7 has one set of wire values,
# so one extraction serves every corner
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.odb
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.v $$@
$(HANDOFF)/$(1)/$(1)_SS.spef: $(2)/6_final.odb
	mkdir -p $(HANDOFF)/$(1)
	for corner in $(HANDOFF_CORNERS); do cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; done

# every spare cell by name, cell and position, for metal-only fixes
$(HANDOFF)/$(1)/$(1)_spares.txt: $(2)/6_final.odb scripts/check_spares.py
	mkdir -p $(HANDOFF)/$(1)
	$$(SPARE_CHECK) $(if $(3),--lef $(3)) --list $$@ $(2)/6_final.def

# abstract, GDS and the model of each corner and mode read back
$(HANDOFF)/$(1)/abstracts.txt: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).v \
  scripts/handoff_layout.py scripts/handoff_timing.tcl scripts/check_handoff.py
	rm -rf $(HANDOFF)/$(1)/check && mkdir -p $(HANDOFF)/$(1)/check
	$(PYTHON_EXE) scripts/handoff_layout.py --design $(1) --lef $(HANDOFF)/$(1)/$(1).lef --gds $(HANDOFF)/$(1)/$(1).gds \
	  --netlist $(HANDOFF)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF)/$(1)/$(1)_$(corner).lib) \
	  --supply-layer $(4) --obstructed $(5) $(addprefix --block ,$(6)) --allow-empty 'fakeram7_.*' \
	  > $(HANDOFF)/$(1)/check/layout.log; status=$$$$?; cat $(HANDOFF)/$(1)/check/layout.log; [ $$$$status -eq 0 ]
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    STEP=model DESIGN=$(1) MODE=$$$$mode CORNER=$$$$corner KIT_DIR=$(KIT) MODEL=$(HANDOFF)/$(1)/$(1)_$$$$corner.lib \
	      WORK_DIR=$(HANDOFF)/$(1)/check SDC=$(HANDOFF)/$(1)/$(1)_$$$${mode}_$$$$corner.sdc \
	      $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF)/$(1)/check/model_$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	$(HANDOFF_CHECK) readback $(HANDOFF)/$(1)/check/model_*.log > $$@.new; status=$$$$?; cat $$@.new; \
	  [ $$$$status -eq 0 ] && mv $$@.new $$@

# netlists and parasitics linked and timed at each corner
$(HANDOFF)/$(1)/readback.txt: $(HANDOFF)/$(1)/abstracts.txt $(HANDOFF)/$(1)/$(1)_SS.spef
	for corner in $(HANDOFF_CORNERS); do \
	  STEP=netlist DESIGN=$(1) MODE=func CORNER=$$$$corner KIT_DIR=$(KIT) NETLIST=$(HANDOFF)/$(1)/$(1).v \
	    SPEF=$(HANDOFF)/$(1)/$(1)_$$$$corner.spef SDC=$(HANDOFF)/$(1)/$(1)_func_$$$$corner.sdc \
	    $(if $(3),BLOCK_LIBS=$(HANDOFF)/dsc_lane/dsc_lane_CORNER.lib) \
	    $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF)/$(1)/check/netlist_func_$$$$corner.log 2>&1 || exit 1; \
	done
	STEP=supply DESIGN=$(1) MODE=func CORNER=SS KIT_DIR=$(KIT) NETLIST=$(HANDOFF)/$(1)/$(1)_supply.v \
	  $(if $(3),BLOCK_LIBS=$(HANDOFF)/dsc_lane/dsc_lane_CORNER.lib) \
	  $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF)/$(1)/check/supply.log 2>&1
	$(HANDOFF_CHECK) readback $(addprefix $(HANDOFF)/$(1)/check/,model_*.log netlist_*.log supply.log) > $$@.new; status=$$$$?; cat $$@.new; \
	  [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

$(eval $(call handoff_level,dsc_lane,$(LANE),,M6,M1 M2 M3 M4 M5 M6,,))
$(eval $(call handoff_level,dsc_top,$(TOP_FINAL),$(LANE)/views/dsc_lane.lef,M9,M1 M2 M3 M4 M5 M6 M7 M8 M9,dsc_lane=6,rst_n reg_rst_n))

# the top reads the lane's hand-off views
$(HANDOFF)/dsc_top/readback.txt: $(HANDOFF)/dsc_lane/readback.txt

# each model against flat timing of its own layout, both in the router's timer with the boundary
# constraints of each mode and corner: the lane's model against its netlist and parasitics, the top's
# against the top with its six lanes flat; a port group whose model reads more than HANDOFF_OPTIMISTIC ps
# better or HANDOFF_PESSIMISTIC ps worse than flat timing fails
HANDOFF_OPTIMISTIC := 3
HANDOFF_PESSIMISTIC := 30
HANDOFF_COMPARE = $(HANDOFF_CHECK) compare --optimistic $(HANDOFF_OPTIMISTIC) --pessimistic $(HANDOFF_PESSIMISTIC) \
  --pending signoff/pending

# $(1) design, $(2) step of the flat session, $(3) its settings, $(4) reset inputs
define handoff_flat
$(HANDOFF)/$(1)/flat_check.txt: $(HANDOFF)/$(1)/readback.txt scripts/handoff_timing.tcl scripts/check_handoff.py \
  signoff/pending
	mkdir -p $(HANDOFF)/$(1)/flat
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    for step in model $(2); do \
	      STEP=$$$$step DESIGN=$(1) MODE=$$$$mode CORNER=$$$$corner KIT_DIR=$(KIT) MODEL=$(HANDOFF)/$(1)/$(1)_$$$$corner.lib \
	        WORK_DIR=$(HANDOFF)/$(1)/flat NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$$$$corner.spef \
	        SDC=$(HANDOFF)/$(1)/$(1)_$$$${mode}_$$$$corner.sdc SESSION_SETUP=$(TIMER_SETUP) $(3) \
	        $(PNR) -log $(HANDOFF)/$(1)/flat/$$$${step}_$$$${mode}_$$$$corner.log scripts/handoff_timing.tcl > /dev/null || exit 1; \
	    done; \
	  done; \
	done
	status=0; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "mode $$$$mode corner $$$$corner"; \
	    $(HANDOFF_COMPARE) --design $(1) --resets "$(4)" --model $(HANDOFF)/$(1)/flat/model_$$$${mode}_$$$$corner.log \
	      --flat $(HANDOFF)/$(1)/flat/$(2)_$$$${mode}_$$$$corner.log || status=1; \
	  done; \
	done > $$@.new; \
	cat $$@.new; [ $$$$status -eq 0 ] && mv $$@.new $$@
endef

$(eval $(call handoff_flat,dsc_lane,netlist,,))
$(eval $(call handoff_flat,dsc_top,flat,LANE_NETLIST=$(HANDOFF)/dsc_lane/dsc_lane.v \
  LANE_SPEF=$(HANDOFF)/dsc_lane/dsc_lane_$$$$corner.spef LANE_INSTANCES="$(HANDOFF_LANES)",rst_n reg_rst_n))

# a lane model with one setup arc made shorter must fail its comparison
$(HANDOFF)/dsc_lane/edited_arc.txt: $(HANDOFF)/dsc_lane/flat_check.txt tests/cases/handoff_edited_arc.sh \
  tests/cases/handoff_edit_arc.py
	PNR="$(PNR)" SESSION_SETUP=$(TIMER_SETUP) KIT=$(KIT) HANDOFF_DIR=$(HANDOFF)/dsc_lane PYTHON_EXE=$(PYTHON_EXE) \
	  sh tests/cases/handoff_edited_arc.sh > $@.new; status=$$?; cat $@.new; [ $$status -eq 0 ] && mv $@.new $@
handoff-cases: $(HANDOFF)/dsc_lane/edited_arc.txt

$(HANDOFF)/dsc_top/dsc_top_scan_chains.txt: chain-list
	cp $(TOP_FINAL)/scan_chains_ports.txt $@

handoff: $(HANDOFF)/dsc_lane/readback.txt $(HANDOFF)/dsc_top/readback.txt $(HANDOFF)/dsc_lane/flat_check.txt \
  $(HANDOFF)/dsc_top/flat_check.txt $(HANDOFF)/dsc_lane/edited_arc.txt $(HANDOFF)/dsc_top/dsc_top_scan_chains.txt \
  $(HANDOFF)/dsc_lane/dsc_lane_spares.txt $(HANDOFF)/dsc_top/dsc_top_spares.txt

# LEF and Liberty of both levels, read back, for CI
handoff-abstracts: $(HANDOFF)/dsc_lane/abstracts.txt $(HANDOFF)/dsc_top/abstracts.txt
