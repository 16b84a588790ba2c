# release 1.3: the settings crossing ECO on release 1.2's routed database
ECO13_DIR := build/eco13
ECO13_PATCHES := eco/release_1_1.patch eco/release_1_2.patch eco/release_1_3.patch
ECO13_SOURCE := $(ECO13_DIR)/src
ECO13_DESIGN := $(ECO13_DIR)/design.json
ECO13_RTL_LIST := $(ECO13_DIR)/files.f
ECO13_SYNTH_DIR := $(ECO13_DIR)/synth
ECO13_NETLIST := $(ECO13_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco13-source

# patched copy
eco13-source: $(ECO13_DESIGN)

$(ECO13_DIR)/source.sha256: FORCE
	$(call pnr_stamp,sha256sum $(ECO13_PATCHES) scripts/eco_source.py; \
	  find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(ECO13_DESIGN): $(ECO13_DIR)/source.sha256
	rm -rf $(ECO13_SOURCE)
	mkdir -p $(ECO13_SOURCE)
	cp -r $(ECO_COPIED) $(ECO13_SOURCE)/
	for patch in $(ECO13_PATCHES); do patch -p1 -s -d $(ECO13_SOURCE) -i $(CURDIR)/$$patch || exit 1; done
	$(PYTHON) scripts/eco_source.py --source $(ECO13_SOURCE) --out $(ECO13_DIR)

$(ECO13_RTL_LIST): $(ECO13_DESIGN) ;

# the edit: cones of the new and replaced registers, and released nets whose loads move to new logic
# Every register listed here reads the settings crossing, and the edit stage fails unless the list
# matches the registers whose inputs change between the two netlists exactly; * stands for every bit
# of a register. Two read data bits change only for the STATUS address, which random values miss,
# so the exact comparison finds them and their cones are copied whole.
ECO13_CHANGED := u_register_port.joint_reset u_register_port.reg_ack u_register_port.reg_rdata[8] \
  u_register_port.reg_rdata[9] u_register_port.state[0] u_register_port.sticky[1] \
  u_register_port.u_settings_transfer.commit_ack u_register_port.u_settings_transfer.commit_toggle \
  u_register_port.u_settings_transfer.reset_held u_register_port.u_settings_transfer.transfer[*]
# The core's release flop takes over the output net of the register side's reset acknowledge, so the
# synchronizer behind it keeps its flops, clock and next state and only takes the new name.
ECO13_REPLACED_BY := u_register_port.u_settings_transfer.reset_ack=u_register_port.u_settings_transfer.core_release
ECO13_RENAMED := u_register_port.u_settings_transfer.u_sync_reset_ack=u_register_port.u_settings_transfer.u_sync_release
ECO13_RELEASED := $(ECO12_REFERENCE)
ECO13_RELEASED_DB := $(ECO12_FINAL_DIR)/6_final.odb
ECO13_RELEASED_CHAINS := $(ECO12_CHAINS)
ECO13_EDIT := $(ECO13_DIR)/edit.txt
ECO13_EDIT_FILES := $(ECO13_EDIT) $(ECO13_DIR)/replaced.txt $(ECO13_DIR)/moves.txt $(ECO13_DIR)/changed.txt \
  $(ECO13_DIR)/renamed.txt
ECO13_PNR_DIR := $(ECO13_DIR)/pnr
ECO13_CLEAR_DIR := $(ECO13_PNR_DIR)/clearance
ECO13_FINAL_DIR := $(ECO13_DIR)/final
ECO13_CHAINS := $(ECO13_DIR)/scan_chains.txt
ECO13_REFERENCE := $(ECO13_DIR)/reference/$(DESIGN).v

.PHONY: eco13-edit eco13-reference eco13-patch eco13-clearance eco13-final eco13-picture

eco13-edit: $(ECO13_EDIT)

$(ECO13_DIR)/edit.sha256: FORCE | $(ECO13_NETLIST) $(ECO13_RELEASED) $(ECO12_FINAL_DIR)/6_final.v
	$(call pnr_stamp,echo '$(ECO13_CHANGED)' '$(ECO13_REPLACED_BY)' '$(ECO13_RENAMED)' '$(ECO13_SOLVER)'; \
	  $(ECO13_SOLVER_VERSION); \
	  sha256sum flow/eco13_cones.py flow/eco_cones.py $(ECO13_RELEASED) $(ECO13_NETLIST) $(ECO12_FINAL_DIR)/6_final.v \
	  $(ECO_LEFS) $(ASAP7_LIBS))

$(ECO13_EDIT): $(ECO13_DIR)/edit.sha256
	rm -f $(ECO13_EDIT_FILES)
	$(PYTHON) flow/eco13_cones.py --released $(ECO13_RELEASED) --patched $(ECO13_NETLIST) \
	  --routed $(ECO12_FINAL_DIR)/6_final.v --changed $(ECO13_CHANGED) --replaced-by $(ECO13_REPLACED_BY) \
	  --renamed $(ECO13_RENAMED) --solver '$(ECO13_SOLVER)' $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ASAP7_LIBS)) --out $@ \
	  --replaced-out $(ECO13_DIR)/replaced.txt --moves-out $(ECO13_DIR)/moves.txt \
	  --changed-out $(ECO13_DIR)/changed.txt --renamed-out $(ECO13_DIR)/renamed.txt \
	  > $(ECO13_DIR)/edit.log 2>&1 || { cat $(ECO13_DIR)/edit.log; rm -f $(ECO13_EDIT_FILES); exit 1; }
	@head -n 1 $(ECO13_DIR)/edit.log

$(wordlist 2,5,$(ECO13_EDIT_FILES)): $(ECO13_EDIT) ;

# release 1.2's equivalence reference with the same edit
eco13-reference: $(ECO13_REFERENCE)

$(ECO13_DIR)/reference/inputs.sha256: FORCE | $(ECO13_EDIT)
	$(call pnr_stamp,$(LAYOUT) -version; sha256sum flow/eco13_reference.tcl flow/eco13_apply.tcl flow/eco12_apply.tcl \
	  flow/eco_apply.tcl flow/read_kit.tcl $(ECO13_RELEASED) $(ECO13_EDIT_FILES))

$(ECO13_REFERENCE): $(ECO13_DIR)/reference/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/eco13_reference.tcl,$(@D),NETLIST=$(ECO13_RELEASED) EDIT=$(ECO13_EDIT) \
	  REPLACED=$(ECO13_DIR)/replaced.txt MOVES=$(ECO13_DIR)/moves.txt RENAMED=$(ECO13_DIR)/renamed.txt REFERENCE=$@)
	@grep -h "^eco reference" $(@D)/eco13_reference.log

# the edit on release 1.2's routed database, with the repair of any path that misses
eco13-patch: $(ECO13_PNR_DIR)/5_patch.odb

$(ECO13_PNR_DIR)/inputs.sha256: FORCE | $(ECO13_EDIT) $(ECO13_RELEASED_DB)
	$(call pnr_stamp,$(LAYOUT) -version; echo $(BACKEND_ENV) HOLD_MARGIN=$(HOLD_MARGIN); \
	  sha256sum flow/eco13_patch.tcl flow/eco13_apply.tcl flow/eco12_apply.tcl flow/eco_apply.tcl $(BACKEND_COMMON) \
	  $(HOOK_FILES) $(FLOW_SDC) $(SIGNOFF_SDC_HELPER) flow/check_rules.py $(ECO13_EDIT_FILES) $(ECO13_RELEASED_DB) \
	  $(ECO13_RELEASED_CHAINS))

$(ECO13_PNR_DIR)/5_patch.odb: $(ECO13_PNR_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/eco13_patch.tcl,$(@D),RELEASED_DB=$(ECO13_RELEASED_DB) EDIT=$(ECO13_EDIT) \
	  REPLACED=$(ECO13_DIR)/replaced.txt MOVES=$(ECO13_DIR)/moves.txt CHANGED=$(ECO13_DIR)/changed.txt \
	  RENAMED=$(ECO13_DIR)/renamed.txt SCAN_CHAINS_IN=$(ECO13_RELEASED_CHAINS) SCAN_CHAINS=$(ECO13_CHAINS) \
	  SDC_FILE=$(FLOW_SDC) HOLD_MARGIN=$(HOLD_MARGIN))
	$(RULE_CHECK) --def $(@D)/5_patch.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO13_PNR_DIR)/5_patch.def $(ECO13_CHAINS): $(ECO13_PNR_DIR)/5_patch.odb ;

# trunk clearance
eco13-clearance: $(ECO13_CLEAR_DIR)/5_clear.odb

$(ECO13_CLEAR_DIR)/inputs.sha256: FORCE | $(ECO13_PNR_DIR)/5_patch.odb
	$(call pnr_stamp,cat $(ECO13_PNR_DIR)/inputs.sha256; \
	  sha256sum flow/clearance.tcl flow/check_rules.py scripts/manufacturability.py scripts/layout_views.py design.json)

$(ECO13_CLEAR_DIR)/5_clear.odb: $(ECO13_CLEAR_DIR)/inputs.sha256
	rm -f $@ $(@D)/offenders.txt
	$(MANUFACTURABILITY) $(ECO13_PNR_DIR)/5_patch.def --platform $(PLATFORM_COPY) --design design.json \
	  --report $(@D)/before.rpt --offenders $(@D)/offenders.txt > $(@D)/before.log 2>&1; \
	  [ $$? -le 1 ] && [ -f $(@D)/offenders.txt ] || { tail -n 20 $(@D)/before.log; exit 1; }
	$(call backend_run,flow/clearance.tcl,$(@D),INPUT_DB=$(ECO13_PNR_DIR)/5_patch.odb OFFENDERS=$(@D)/offenders.txt \
	  SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_clear.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

# final views, the GDS, and the equivalence reference that sign-off reads beside them
eco13-final: $(ECO13_FINAL_DIR)/6_final.gds $(ECO13_REFERENCE)

$(ECO13_FINAL_DIR)/inputs.sha256: FORCE | $(ECO13_CLEAR_DIR)/5_clear.odb
	$(call pnr_stamp,cat $(ECO13_CLEAR_DIR)/inputs.sha256; sha256sum flow/finish.tcl flow/check_rules.py)

$(ECO13_FINAL_DIR)/6_final.odb: $(ECO13_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/finish.tcl,$(@D),ECO_DB=$(ECO13_CLEAR_DIR)/5_clear.odb SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/6_final.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO13_FINAL_DIR)/6_final.def $(ECO13_FINAL_DIR)/6_final.v: $(ECO13_FINAL_DIR)/6_final.odb ;

$(ECO13_FINAL_DIR)/gds.sha256: FORCE | $(ECO13_FINAL_DIR)/6_final.odb
	$(call pnr_stamp,cat $(ECO13_FINAL_DIR)/inputs.sha256; sha256sum flow/merge_gds.py $(CELL_GDS))

$(ECO13_FINAL_DIR)/6_final.gds: $(ECO13_FINAL_DIR)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO13_FINAL_DIR)/6_final.def --tech $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --top $(DESIGN) --out $@ \
	  > $(ECO13_FINAL_DIR)/merge.log 2>&1 || { tail -n 20 $(ECO13_FINAL_DIR)/merge.log; exit 1; }
	@cat $(ECO13_FINAL_DIR)/merge.log

# picture of the ECO's cells against release 1.2's layout, committed in runs/
eco13-picture: $(ECO13_FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO13_FINAL_DIR)/6_final.def --start-def $(ECO12_FINAL_DIR)/6_final.def \
	  --changes $(ECO13_PNR_DIR)/changes.txt --floorplan $(PNR_DIR)/floorplan/floorplan.json \
	  $(addprefix --lef ,$(wildcard $(PLATFORM_COPY)/lef/fakeram*.lef)) --out runs/eco_1_3_cells.png \
	  --title "view_renderer release 1.3: settings crossing ECO cells, macros, register port"
