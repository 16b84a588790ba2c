# synthesis of release 1.2's patched copy, with the script and settings of the released design
.PHONY: eco12-synth

eco12-synth: $(ECO12_NETLIST)

$(ECO12_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO12_RTL_LIST)
	$(call write_stamp,$(SYNTHESIS) --version; echo LANES=$(LANES) SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) ASAP7_KIT=$(ASAP7_KIT),\
	  $(ECO12_RTL_LIST) $$(cat $(ECO12_RTL_LIST)) $(FLOW_SDC) tools/synth.tcl)

$(ECO12_NETLIST): $(ECO12_SYNTH_DIR)/inputs.sha256
	rm -f $@
	ASAP7_KIT=$(ASAP7_KIT) $(SYNTHESIS) tools/synth.tcl $(ECO12_RTL_LIST) $(FLOW_SDC) $(LANES) $(ECO12_SYNTH_DIR) $(SLVT_MAX_PERCENT) \
	  > $(ECO12_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO12_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(ECO12_SYNTH_DIR)/synth.log; cat $(ECO12_SYNTH_DIR)/vt.txt
