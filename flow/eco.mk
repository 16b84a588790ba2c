# release 1.1: a functional ECO on the released routed database
# The frozen sources are copied and patched, the copy is synthesized with the same script, and the ECO
# stage brings the new and changed registers' cones into the released database.
ECO_DIR := build/eco
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCE := $(ECO_DIR)/src
ECO_COPIED := design.json rtl model tb tests
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_LIST := $(ECO_DIR)/files.f
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-source

# patched copy
eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.sha256: FORCE
	$(call pnr_stamp,sha256sum $(ECO_PATCH) scripts/eco_source.py; \
	  find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(ECO_DESIGN): $(ECO_DIR)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) -i $(CURDIR)/$(ECO_PATCH)
	$(PYTHON) scripts/eco_source.py --source $(ECO_SOURCE) --out $(ECO_DIR)

$(ECO_RTL_LIST): $(ECO_DESIGN) ;

# the edit: the cones of the new registers and of the changed ones, from the two synthesized netlists
ECO_CHANGED := u_register_port.reg_rdata[3]
ECO_EDIT := $(ECO_DIR)/edit.txt
ECO_LEFS := $(addprefix $(PLATFORM_COPY)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeram_256x128.lef fakeram_256x64.lef)
ECO_RELEASED_DB := $(FINAL_DIR)/6_final.odb
ECO_RELEASED_CHAINS := $(PNR_DIR)/scan_chains.txt
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_CLEAR_DIR := $(ECO_PNR_DIR)/clearance
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_CHAINS := $(ECO_DIR)/scan_chains.txt

.PHONY: eco-edit eco-reference eco-patch eco-clearance eco-final

eco-edit: $(ECO_EDIT)

$(ECO_DIR)/edit.sha256: FORCE | $(ECO_NETLIST) $(NETLIST) $(FINAL_DIR)/6_final.v
	$(call pnr_stamp,echo '$(ECO_CHANGED)'; sha256sum flow/eco_cones.py $(NETLIST) $(ECO_NETLIST) \
	  $(FINAL_DIR)/6_final.v $(ECO_LEFS) $(ASAP7_LIBS))

$(ECO_EDIT): $(ECO_DIR)/edit.sha256
	rm -f $@
	$(PYTHON) flow/eco_cones.py --released $(NETLIST) --patched $(ECO_NETLIST) --routed $(FINAL_DIR)/6_final.v \
	  --changed '$(ECO_CHANGED)' $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ASAP7_LIBS)) --out $@ > $(ECO_DIR)/edit.log 2>&1 || { cat $(ECO_DIR)/edit.log; exit 1; }
	@head -n 1 $(ECO_DIR)/edit.log

# the released synthesized netlist with the same edit, the reference for equivalence
eco-reference: $(ECO_DIR)/reference/$(DESIGN).v

$(ECO_DIR)/reference/inputs.sha256: FORCE | $(ECO_EDIT)
	$(call pnr_stamp,$(LAYOUT) -version; sha256sum flow/eco_reference.tcl flow/eco_apply.tcl flow/read_kit.tcl \
	  $(NETLIST) $(ECO_EDIT))

$(ECO_DIR)/reference/$(DESIGN).v: $(ECO_DIR)/reference/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/eco_reference.tcl,$(@D),NETLIST=$(NETLIST) EDIT=$(ECO_EDIT) REFERENCE=$@)
	@grep -h "^eco reference" $(@D)/eco_reference.log

# the edit on the released routed database: placement among locked cells, scan, incremental routing
eco-patch: $(ECO_PNR_DIR)/5_patch.odb

$(ECO_PNR_DIR)/inputs.sha256: FORCE | $(ECO_EDIT)
	$(call pnr_stamp,$(LAYOUT) -version; echo $(BACKEND_ENV); sha256sum flow/eco_patch.tcl flow/eco_apply.tcl \
	  $(BACKEND_COMMON) $(HOOK_FILES) $(FLOW_SDC) $(SIGNOFF_SDC_HELPER) flow/check_rules.py $(ECO_EDIT) \
	  $(ECO_RELEASED_DB) $(ECO_RELEASED_CHAINS))

$(ECO_PNR_DIR)/5_patch.odb: $(ECO_PNR_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/eco_patch.tcl,$(@D),RELEASED_DB=$(ECO_RELEASED_DB) EDIT=$(ECO_EDIT) \
	  SCAN_CHAINS_IN=$(ECO_RELEASED_CHAINS) SCAN_CHAINS=$(ECO_CHAINS) SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_patch.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO_PNR_DIR)/5_patch.def $(ECO_CHAINS): $(ECO_PNR_DIR)/5_patch.odb ;

# trunk clearance, as in the released flow; with no offender it only passes the database on
eco-clearance: $(ECO_CLEAR_DIR)/5_clear.odb

$(ECO_CLEAR_DIR)/inputs.sha256: FORCE | $(ECO_PNR_DIR)/5_patch.odb
	$(call pnr_stamp,cat $(ECO_PNR_DIR)/inputs.sha256; \
	  sha256sum flow/clearance.tcl flow/check_rules.py scripts/manufacturability.py scripts/layout_views.py design.json)

$(ECO_CLEAR_DIR)/5_clear.odb: $(ECO_CLEAR_DIR)/inputs.sha256
	rm -f $@ $(@D)/offenders.txt
	$(MANUFACTURABILITY) $(ECO_PNR_DIR)/5_patch.def --platform $(PLATFORM_COPY) --design design.json \
	  --report $(@D)/before.rpt --offenders $(@D)/offenders.txt > $(@D)/before.log 2>&1; \
	  [ $$? -le 1 ] && [ -f $(@D)/offenders.txt ] || { tail -n 20 $(@D)/before.log; exit 1; }
	$(call backend_run,flow/clearance.tcl,$(@D),INPUT_DB=$(ECO_PNR_DIR)/5_patch.odb OFFENDERS=$(@D)/offenders.txt \
	  SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_clear.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

# final views and the GDS of the patched layout
# the ECO's sign-off reads the equivalence reference beside the layout
eco-final: $(ECO_FINAL_DIR)/6_final.gds $(ECO_DIR)/reference/$(DESIGN).v

$(ECO_FINAL_DIR)/inputs.sha256: FORCE | $(ECO_CLEAR_DIR)/5_clear.odb
	$(call pnr_stamp,cat $(ECO_CLEAR_DIR)/inputs.sha256; sha256sum flow/finish.tcl flow/check_rules.py)

$(ECO_FINAL_DIR)/6_final.odb: $(ECO_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/finish.tcl,$(@D),ECO_DB=$(ECO_CLEAR_DIR)/5_clear.odb SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/6_final.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO_FINAL_DIR)/6_final.def $(ECO_FINAL_DIR)/6_final.v: $(ECO_FINAL_DIR)/6_final.odb ;

$(ECO_FINAL_DIR)/gds.sha256: FORCE | $(ECO_FINAL_DIR)/6_final.odb
	$(call pnr_stamp,cat $(ECO_FINAL_DIR)/inputs.sha256; sha256sum flow/merge_gds.py $(CELL_GDS))

$(ECO_FINAL_DIR)/6_final.gds: $(ECO_FINAL_DIR)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_FINAL_DIR)/6_final.def --tech $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --top $(DESIGN) --out $@ \
	  > $(ECO_FINAL_DIR)/merge.log 2>&1 || { tail -n 20 $(ECO_FINAL_DIR)/merge.log; exit 1; }
	@cat $(ECO_FINAL_DIR)/merge.log

# picture of the ECO's cells against the macros and the FIFO, committed in runs/
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO_FINAL_DIR)/6_final.def --start-def $(FINAL_DIR)/6_final.def \
	  --changes $(ECO_PNR_DIR)/changes.txt --floorplan $(PNR_DIR)/floorplan/floorplan.json \
	  $(addprefix --lef ,$(wildcard $(PLATFORM_COPY)/lef/fakeram*.lef)) --out runs/eco_cells.png
