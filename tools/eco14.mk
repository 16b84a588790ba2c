# synthesis of release 1.4's patched copy, with the script and settings of the released design
.PHONY: eco14-synth

eco14-synth: $(ECO14_NETLIST)

$(ECO14_SYNTH_DIR)/inputs.sha256: FORCE | $(ECO14_RTL_LIST)
	$(call write_stamp,$(SYNTHESIS) --version; echo LANES=$(LANES) SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) ASAP7_KIT=$(ASAP7_KIT),\
	  $(ECO14_RTL_LIST) $$(cat $(ECO14_RTL_LIST)) $(FLOW_SDC) tools/synth.tcl)

$(ECO14_NETLIST): $(ECO14_SYNTH_DIR)/inputs.sha256
	rm -f $@
	ASAP7_KIT=$(ASAP7_KIT) $(SYNTHESIS) tools/synth.tcl $(ECO14_RTL_LIST) $(FLOW_SDC) $(LANES) $(ECO14_SYNTH_DIR) $(SLVT_MAX_PERCENT) \
	  > $(ECO14_SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(ECO14_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(ECO14_SYNTH_DIR)/synth.log; cat $(ECO14_SYNTH_DIR)/vt.txt

# the SAT solver of the equivalence checker, for the exact comparison of register inputs in the edit
ECO14_SOLVER := $(EQUIVALENCE) sat {cnf} {proof}
ECO14_SOLVER_VERSION := $(EQUIVALENCE) --version
