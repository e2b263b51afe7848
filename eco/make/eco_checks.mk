.PHONY: eco-frozen-check eco-masks

ECO_CHECKS ?= $(BUILD)/eco_checks

# the frozen top against the checksums of release 1.1's build
# the stamp is renewed only when the content of the layout, the checksums or the script changes, and
# removed first, so that a failed comparison leaves no stamp behind; it holds the digest of its inputs,
# so that a stage which stamps it by content is redone as well
FROZEN_DEF ?= $(TOP)/6_final.def
FROZEN_GDS ?= $(TOP)/6_final.gds
FROZEN_CHECKSUMS ?= eco/frozen_top.checksums

# the final stage writes the DEF beside the database
$(TOP)/6_final.def: $(TOP)/6_final.odb ;

$(ECO_CHECKS)/frozen_top.inputs: $(FROZEN_DEF) $(FROZEN_GDS) $(FROZEN_CHECKSUMS) scripts/frozen_checksums.py FORCE
	$(inputs_stamp)
$(ECO_CHECKS)/frozen_top.ok: $(ECO_CHECKS)/frozen_top.inputs
	rm -f $@
	$(PYTHON_EXE) scripts/frozen_checksums.py compare --def $(FROZEN_DEF) --gds $(FROZEN_GDS) \
	  --checksums $(FROZEN_CHECKSUMS) > $(ECO_CHECKS)/frozen_top.log 2>&1 || { cat $(ECO_CHECKS)/frozen_top.log; exit 1; }
	cat $(ECO_CHECKS)/frozen_top.log
	cat $< $(ECO_CHECKS)/frozen_top.log > $@

eco-frozen-check: $(ECO_CHECKS)/frozen_top.ok

# the ECO's masks against the frozen top's, layer by layer: only metal and vias from M1 to M7 may change
ECO_MASK_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
ECO_MASKS_FROZEN ?= $(TOP)/6_final.gds
ECO_MASKS_GDS ?= $(BUILD)/dsc_top_eco/6_final.gds
ASAP7_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout

$(ECO_CHECKS)/masks.inputs: $(ECO_MASKS_FROZEN) $(ECO_MASKS_GDS) scripts/compare_masks.py scripts/frozen_checksums.py \
  FORCE
	$(inputs_stamp)
$(ECO_CHECKS)/masks.ok: $(ECO_CHECKS)/masks.inputs
	rm -f $@
	$(PYTHON_EXE) scripts/compare_masks.py --frozen $(ECO_MASKS_FROZEN) --eco $(ECO_MASKS_GDS) \
	  --lyp $(ASAP7_LAYERS)/asap7.lyp --lyt $(ASAP7_LAYERS)/asap7.lyt --allow $(ECO_MASK_LAYERS) \
	  --out $(ECO_CHECKS)/masks.txt
	cat $< $(ECO_CHECKS)/masks.txt > $@

eco-masks: $(ECO_CHECKS)/masks.ok
