# synthesis of release 1.3's patched copy, with the script and settings of the released design
.PHONY: eco13-synth

eco13-synth: $(ECO13_NETLIST)

$(ECO13_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO13_RTL_LIST)
	$(call write_stamp,$(SYNTHESIS) --version; echo LANES=$(LANES) SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) ASAP7_KIT=$(ASAP7_KIT),\
	  $(ECO13_RTL_LIST) $$(cat $(ECO13_RTL_LIST)) $(FLOW_SDC) tools/synth.tcl)

$(ECO13_NETLIST): $(ECO13_SYNTH_DIR)/inputs.sha256
	rm -f $@
	ASAP7_KIT=$(ASAP7_KIT) $(SYNTHESIS) tools/synth.tcl $(ECO13_RTL_LIST) $(FLOW_SDC) $(LANES) $(ECO13_SYNTH_DIR) $(SLVT_MAX_PERCENT) \
	  > $(ECO13_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO13_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(ECO13_SYNTH_DIR)/synth.log; cat $(ECO13_SYNTH_DIR)/vt.txt

# the SAT solver of the equivalence checker, for the exact comparison of register inputs in the edit
ECO13_SOLVER := $(EQUIVALENCE) sat {cnf} {proof}
ECO13_SOLVER_VERSION := $(EQUIVALENCE) --version
