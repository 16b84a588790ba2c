# synthesis of the patched copy, with the script and settings of the released design
.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO_RTL_LIST)
	$(call write_stamp,$(SYNTHESIS) --version; echo LANES=$(LANES) SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) ASAP7_KIT=$(ASAP7_KIT),\
	  $(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $(FLOW_SDC) tools/synth.tcl)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -f $@
	ASAP7_KIT=$(ASAP7_KIT) $(SYNTHESIS) tools/synth.tcl $(ECO_RTL_LIST) $(FLOW_SDC) $(LANES) $(ECO_SYNTH_DIR) $(SLVT_MAX_PERCENT) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(ECO_SYNTH_DIR)/synth.log; cat $(ECO_SYNTH_DIR)/vt.txt
