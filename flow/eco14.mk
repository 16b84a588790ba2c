# release 1.4: the frame count crossing ECO on release 1.3's routed database
ECO14_DIR := build/eco14
ECO14_PATCHES := eco/release_1_1.patch eco/release_1_2.patch eco/release_1_3.patch eco/release_1_4.patch
ECO14_SOURCE := $(ECO14_DIR)/src
ECO14_DESIGN := $(ECO14_DIR)/design.json
ECO14_RTL_LIST := $(ECO14_DIR)/files.f
ECO14_SYNTH_DIR := $(ECO14_DIR)/synth
ECO14_NETLIST := $(ECO14_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco14-source

# patched copy
eco14-source: $(ECO14_DESIGN)

$(ECO14_DIR)/source.sha256: FORCE
	$(call pnr_stamp,sha256sum $(ECO14_PATCHES) scripts/eco_source.py; \
	  find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(ECO14_DESIGN): $(ECO14_DIR)/source.sha256
	rm -rf $(ECO14_SOURCE)
	mkdir -p $(ECO14_SOURCE)
	cp -r $(ECO_COPIED) $(ECO14_SOURCE)/
	for patch in $(ECO14_PATCHES); do patch -p1 -s -d $(ECO14_SOURCE) -i $(CURDIR)/$$patch || exit 1; done
	$(PYTHON) scripts/eco_source.py --source $(ECO14_SOURCE) --out $(ECO14_DIR)

$(ECO14_RTL_LIST): $(ECO14_DESIGN) ;

# the edit: cones of the new registers, and released nets whose loads move to new logic
# The edit stage fails unless the list matches the registers whose inputs change between the two
# netlists exactly. Only the read data bits of FRAME_COUNT read the new crossing.
ECO14_CHANGED := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,u_register_port.reg_rdata[$(bit)])
# new flops of reg_clk go beside the frame count's synchronizers, on their leaf net
ECO14_ANCHORS := reg_clk {u_register_port.u_frame_count_sync.g_bit[0].u_sync_count.stage[1]$$_DFF_P_}
ECO14_RELEASED := $(ECO13_REFERENCE)
ECO14_RELEASED_DB := $(ECO13_FINAL_DIR)/6_final.odb
ECO14_RELEASED_CHAINS := $(ECO13_CHAINS)
ECO14_EDIT := $(ECO14_DIR)/edit.txt
ECO14_EDIT_FILES := $(ECO14_EDIT) $(ECO14_DIR)/replaced.txt $(ECO14_DIR)/moves.txt $(ECO14_DIR)/changed.txt \
  $(ECO14_DIR)/renamed.txt
ECO14_PNR_DIR := $(ECO14_DIR)/pnr
ECO14_CLEAR_DIR := $(ECO14_PNR_DIR)/clearance
ECO14_FINAL_DIR := $(ECO14_DIR)/final
ECO14_CHAINS := $(ECO14_DIR)/scan_chains.txt
ECO14_REFERENCE := $(ECO14_DIR)/reference/$(DESIGN).v

.PHONY: eco14-edit eco14-reference eco14-patch eco14-clearance eco14-final eco14-picture

eco14-edit: $(ECO14_EDIT)

$(ECO14_DIR)/edit.sha256: FORCE | $(ECO14_NETLIST) $(ECO14_RELEASED) $(ECO13_FINAL_DIR)/6_final.v
	$(call pnr_stamp,echo '$(ECO14_CHANGED)' '$(ECO14_SOLVER)'; \
	  $(ECO14_SOLVER_VERSION); \
	  sha256sum flow/eco13_cones.py flow/eco_cones.py $(ECO14_RELEASED) $(ECO14_NETLIST) $(ECO13_FINAL_DIR)/6_final.v \
	  $(ECO_LEFS) $(ASAP7_LIBS))

$(ECO14_EDIT): $(ECO14_DIR)/edit.sha256
	rm -f $(ECO14_EDIT_FILES)
	$(PYTHON) flow/eco13_cones.py --released $(ECO14_RELEASED) --patched $(ECO14_NETLIST) \
	  --routed $(ECO13_FINAL_DIR)/6_final.v --changed $(foreach name,$(ECO14_CHANGED),'$(name)') --prefix eco14 --solver '$(ECO14_SOLVER)' $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ASAP7_LIBS)) --out $@ \
	  --replaced-out $(ECO14_DIR)/replaced.txt --moves-out $(ECO14_DIR)/moves.txt \
	  --changed-out $(ECO14_DIR)/changed.txt --renamed-out $(ECO14_DIR)/renamed.txt \
	  > $(ECO14_DIR)/edit.log 2>&1 || { cat $(ECO14_DIR)/edit.log; rm -f $(ECO14_EDIT_FILES); exit 1; }
	@head -n 1 $(ECO14_DIR)/edit.log

$(wordlist 2,5,$(ECO14_EDIT_FILES)): $(ECO14_EDIT) ;

# release 1.3's equivalence reference with the same edit
eco14-reference: $(ECO14_REFERENCE)

$(ECO14_DIR)/reference/inputs.sha256: FORCE | $(ECO14_EDIT)
	$(call pnr_stamp,$(LAYOUT) -version; sha256sum flow/eco13_reference.tcl flow/eco13_apply.tcl flow/eco12_apply.tcl \
	  flow/eco_apply.tcl flow/read_kit.tcl $(ECO14_RELEASED) $(ECO14_EDIT_FILES))

$(ECO14_REFERENCE): $(ECO14_DIR)/reference/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/eco13_reference.tcl,$(@D),NETLIST=$(ECO14_RELEASED) EDIT=$(ECO14_EDIT) \
	  REPLACED=$(ECO14_DIR)/replaced.txt MOVES=$(ECO14_DIR)/moves.txt RENAMED=$(ECO14_DIR)/renamed.txt REFERENCE=$@)
	@grep -h "^eco reference" $(@D)/eco13_reference.log

# the edit on release 1.3's routed database, with the repair of any path that misses
eco14-patch: $(ECO14_PNR_DIR)/5_patch.odb

$(ECO14_PNR_DIR)/inputs.sha256: FORCE | $(ECO14_EDIT) $(ECO14_RELEASED_DB)
	$(call pnr_stamp,$(LAYOUT) -version; echo $(BACKEND_ENV) HOLD_MARGIN=$(HOLD_MARGIN) '$(ECO14_ANCHORS)'; \
	  sha256sum flow/eco13_patch.tcl flow/eco13_apply.tcl flow/eco12_apply.tcl flow/eco_apply.tcl $(BACKEND_COMMON) \
	  $(HOOK_FILES) $(FLOW_SDC) $(SIGNOFF_SDC_HELPER) flow/check_rules.py $(ECO14_EDIT_FILES) $(ECO14_RELEASED_DB) \
	  $(ECO14_RELEASED_CHAINS))

$(ECO14_PNR_DIR)/5_patch.odb: $(ECO14_PNR_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/eco13_patch.tcl,$(@D),RELEASED_DB=$(ECO14_RELEASED_DB) EDIT=$(ECO14_EDIT) \
	  REPLACED=$(ECO14_DIR)/replaced.txt MOVES=$(ECO14_DIR)/moves.txt CHANGED=$(ECO14_DIR)/changed.txt \
	  RENAMED=$(ECO14_DIR)/renamed.txt SCAN_CHAINS_IN=$(ECO14_RELEASED_CHAINS) SCAN_CHAINS=$(ECO14_CHAINS) \
	  SDC_FILE=$(FLOW_SDC) HOLD_MARGIN=$(HOLD_MARGIN) ANCHORS='$(ECO14_ANCHORS)')
	$(RULE_CHECK) --def $(@D)/5_patch.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO14_PNR_DIR)/5_patch.def $(ECO14_CHAINS): $(ECO14_PNR_DIR)/5_patch.odb ;

# trunk clearance
eco14-clearance: $(ECO14_CLEAR_DIR)/5_clear.odb

$(ECO14_CLEAR_DIR)/inputs.sha256: FORCE | $(ECO14_PNR_DIR)/5_patch.odb
	$(call pnr_stamp,cat $(ECO14_PNR_DIR)/inputs.sha256; \
	  sha256sum flow/clearance.tcl flow/check_rules.py scripts/manufacturability.py scripts/layout_views.py design.json)

$(ECO14_CLEAR_DIR)/5_clear.odb: $(ECO14_CLEAR_DIR)/inputs.sha256
	rm -f $@ $(@D)/offenders.txt
	$(MANUFACTURABILITY) $(ECO14_PNR_DIR)/5_patch.def --platform $(PLATFORM_COPY) --design design.json \
	  --report $(@D)/before.rpt --offenders $(@D)/offenders.txt > $(@D)/before.log 2>&1; \
	  [ $$? -le 1 ] && [ -f $(@D)/offenders.txt ] || { tail -n 20 $(@D)/before.log; exit 1; }
	$(call backend_run,flow/clearance.tcl,$(@D),INPUT_DB=$(ECO14_PNR_DIR)/5_patch.odb OFFENDERS=$(@D)/offenders.txt \
	  SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_clear.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

# final views, the GDS, and the equivalence reference that sign-off reads beside them
eco14-final: $(ECO14_FINAL_DIR)/6_final.gds $(ECO14_REFERENCE)

$(ECO14_FINAL_DIR)/inputs.sha256: FORCE | $(ECO14_CLEAR_DIR)/5_clear.odb
	$(call pnr_stamp,cat $(ECO14_CLEAR_DIR)/inputs.sha256; sha256sum flow/finish.tcl flow/check_rules.py)

$(ECO14_FINAL_DIR)/6_final.odb: $(ECO14_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/finish.tcl,$(@D),ECO_DB=$(ECO14_CLEAR_DIR)/5_clear.odb SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/6_final.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO14_FINAL_DIR)/6_final.def $(ECO14_FINAL_DIR)/6_final.v: $(ECO14_FINAL_DIR)/6_final.odb ;

$(ECO14_FINAL_DIR)/gds.sha256: FORCE | $(ECO14_FINAL_DIR)/6_final.odb
	$(call pnr_stamp,cat $(ECO14_FINAL_DIR)/inputs.sha256; sha256sum flow/merge_gds.py $(CELL_GDS))

$(ECO14_FINAL_DIR)/6_final.gds: $(ECO14_FINAL_DIR)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO14_FINAL_DIR)/6_final.def --tech $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --top $(DESIGN) --out $@ \
	  > $(ECO14_FINAL_DIR)/merge.log 2>&1 || { tail -n 20 $(ECO14_FINAL_DIR)/merge.log; exit 1; }
	@cat $(ECO14_FINAL_DIR)/merge.log

# picture of the ECO's cells against release 1.3's layout, committed in runs/
eco14-picture: $(ECO14_FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO14_FINAL_DIR)/6_final.def --start-def $(ECO13_FINAL_DIR)/6_final.def \
	  --changes $(ECO14_PNR_DIR)/changes.txt --floorplan $(PNR_DIR)/floorplan/floorplan.json \
	  $(addprefix --lef ,$(wildcard $(PLATFORM_COPY)/lef/fakeram*.lef)) --out runs/eco_1_4_cells.png \
	  --title "view_renderer release 1.4: frame count crossing ECO cells, macros, register port"
