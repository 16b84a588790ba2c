# release 1.2: the flush handshake ECO on release 1.1's routed database
ECO12_DIR := build/eco12
ECO12_PATCHES := eco/release_1_1.patch eco/release_1_2.patch
ECO12_SOURCE := $(ECO12_DIR)/src
ECO12_DESIGN := $(ECO12_DIR)/design.json
ECO12_RTL_LIST := $(ECO12_DIR)/files.f
ECO12_SYNTH_DIR := $(ECO12_DIR)/synth
ECO12_NETLIST := $(ECO12_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco12-source

# patched copy
eco12-source: $(ECO12_DESIGN)

$(ECO12_DIR)/source.sha256: FORCE
	$(call pnr_stamp,sha256sum $(ECO12_PATCHES) scripts/eco_source.py; \
	  find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(ECO12_DESIGN): $(ECO12_DIR)/source.sha256
	rm -rf $(ECO12_SOURCE)
	mkdir -p $(ECO12_SOURCE)
	cp -r $(ECO_COPIED) $(ECO12_SOURCE)/
	for patch in $(ECO12_PATCHES); do patch -p1 -s -d $(ECO12_SOURCE) -i $(CURDIR)/$$patch || exit 1; done
	$(PYTHON) scripts/eco_source.py --source $(ECO12_SOURCE) --out $(ECO12_DIR)

$(ECO12_RTL_LIST): $(ECO12_DESIGN) ;

# the edit: cones of the new and replaced registers, and released nets whose loads move to new logic
# Every register listed here reads the flush state of the FIFO, and the edit stage fails unless the
# list matches the registers whose inputs change between the two netlists exactly; * stands for
# every bit of a register. The FIFO's request flops are replaced, not listed, because synthesis
# gives them an enable.
ECO12_CHANGED := u_input_stage.capture_valid u_input_stage.row_open \
  u_input_stage.u_fifo.g_word[*].u_word_gate.u_icg u_input_stage.u_fifo.read_data[*] \
  u_input_stage.u_fifo.read_gray[*] u_input_stage.u_fifo.read_pointer[*] u_input_stage.u_fifo.read_valid \
  u_input_stage.u_fifo.write_gray[*] u_input_stage.u_fifo.write_pointer[*] \
  u_register_port.u_input_overflow_sync.source_flag u_register_port.u_input_overflow_sync.source_pending \
  u_row_sequencer.entry_discard[*] u_row_sequencer.frame_aborted_event u_row_sequencer.frame_active \
  u_row_sequencer.gather_active u_row_sequencer.gather_cut u_row_sequencer.gather_entry[0] \
  u_row_sequencer.gather_pointer[1] u_row_sequencer.gather_set u_row_sequencer.gather_start \
  u_row_sequencer.u_map_output_gate.u_icg u_row_sequencer.upper_entry[*]
ECO12_RELEASED := $(ECO_DIR)/reference/$(DESIGN).v
ECO12_RELEASED_DB := $(ECO_FINAL_DIR)/6_final.odb
ECO12_RELEASED_CHAINS := $(ECO_CHAINS)
ECO12_EDIT := $(ECO12_DIR)/edit.txt
ECO12_EDIT_FILES := $(ECO12_EDIT) $(ECO12_DIR)/replaced.txt $(ECO12_DIR)/moves.txt $(ECO12_DIR)/changed.txt
ECO12_PNR_DIR := $(ECO12_DIR)/pnr
ECO12_CLEAR_DIR := $(ECO12_PNR_DIR)/clearance
ECO12_FINAL_DIR := $(ECO12_DIR)/final
ECO12_CHAINS := $(ECO12_DIR)/scan_chains.txt
ECO12_REFERENCE := $(ECO12_DIR)/reference/$(DESIGN).v

.PHONY: eco12-edit eco12-reference eco12-patch eco12-clearance eco12-final eco12-picture

eco12-edit: $(ECO12_EDIT)

$(ECO12_DIR)/edit.sha256: FORCE | $(ECO12_NETLIST) $(ECO12_RELEASED) $(ECO_FINAL_DIR)/6_final.v
	$(call pnr_stamp,echo '$(ECO12_CHANGED)'; sha256sum flow/eco12_cones.py flow/eco_cones.py $(ECO12_RELEASED) \
	  $(ECO12_NETLIST) $(ECO_FINAL_DIR)/6_final.v $(ECO_LEFS) $(ASAP7_LIBS))

$(ECO12_EDIT): $(ECO12_DIR)/edit.sha256
	rm -f $(ECO12_EDIT_FILES)
	$(PYTHON) flow/eco12_cones.py --released $(ECO12_RELEASED) --patched $(ECO12_NETLIST) \
	  --routed $(ECO_FINAL_DIR)/6_final.v --changed $(ECO12_CHANGED) $(addprefix --lef ,$(ECO_LEFS)) \
	  $(addprefix --liberty ,$(ASAP7_LIBS)) --out $@ --replaced-out $(ECO12_DIR)/replaced.txt \
	  --moves-out $(ECO12_DIR)/moves.txt --changed-out $(ECO12_DIR)/changed.txt \
	  > $(ECO12_DIR)/edit.log 2>&1 || { cat $(ECO12_DIR)/edit.log; rm -f $(ECO12_EDIT_FILES); exit 1; }
	@head -n 1 $(ECO12_DIR)/edit.log

$(wordlist 2,4,$(ECO12_EDIT_FILES)): $(ECO12_EDIT) ;

# release 1.1's equivalence reference with the same edit
eco12-reference: $(ECO12_REFERENCE)

$(ECO12_DIR)/reference/inputs.sha256: FORCE | $(ECO12_EDIT)
	$(call pnr_stamp,$(LAYOUT) -version; sha256sum flow/eco12_reference.tcl flow/eco12_apply.tcl flow/eco_apply.tcl \
	  flow/read_kit.tcl $(ECO12_RELEASED) $(ECO12_EDIT_FILES))

$(ECO12_REFERENCE): $(ECO12_DIR)/reference/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/eco12_reference.tcl,$(@D),NETLIST=$(ECO12_RELEASED) EDIT=$(ECO12_EDIT) \
	  REPLACED=$(ECO12_DIR)/replaced.txt MOVES=$(ECO12_DIR)/moves.txt REFERENCE=$@)
	@grep -h "^eco reference" $(@D)/eco12_reference.log

# the edit on release 1.1's routed database
eco12-patch: $(ECO12_PNR_DIR)/5_patch.odb

$(ECO12_PNR_DIR)/inputs.sha256: FORCE | $(ECO12_EDIT) $(ECO12_RELEASED_DB)
	$(call pnr_stamp,$(LAYOUT) -version; echo $(BACKEND_ENV); sha256sum flow/eco12_patch.tcl flow/eco12_apply.tcl \
	  flow/eco_apply.tcl $(BACKEND_COMMON) $(HOOK_FILES) $(FLOW_SDC) $(SIGNOFF_SDC_HELPER) flow/check_rules.py \
	  $(ECO12_EDIT_FILES) $(ECO12_RELEASED_DB) $(ECO12_RELEASED_CHAINS))

$(ECO12_PNR_DIR)/5_patch.odb: $(ECO12_PNR_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/eco12_patch.tcl,$(@D),RELEASED_DB=$(ECO12_RELEASED_DB) EDIT=$(ECO12_EDIT) \
	  REPLACED=$(ECO12_DIR)/replaced.txt MOVES=$(ECO12_DIR)/moves.txt CHANGED=$(ECO12_DIR)/changed.txt \
	  SCAN_CHAINS_IN=$(ECO12_RELEASED_CHAINS) SCAN_CHAINS=$(ECO12_CHAINS) SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_patch.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO12_PNR_DIR)/5_patch.def $(ECO12_CHAINS): $(ECO12_PNR_DIR)/5_patch.odb ;

# trunk clearance
eco12-clearance: $(ECO12_CLEAR_DIR)/5_clear.odb

$(ECO12_CLEAR_DIR)/inputs.sha256: FORCE | $(ECO12_PNR_DIR)/5_patch.odb
	$(call pnr_stamp,cat $(ECO12_PNR_DIR)/inputs.sha256; \
	  sha256sum flow/clearance.tcl flow/check_rules.py scripts/manufacturability.py scripts/layout_views.py design.json)

$(ECO12_CLEAR_DIR)/5_clear.odb: $(ECO12_CLEAR_DIR)/inputs.sha256
	rm -f $@ $(@D)/offenders.txt
	$(MANUFACTURABILITY) $(ECO12_PNR_DIR)/5_patch.def --platform $(PLATFORM_COPY) --design design.json \
	  --report $(@D)/before.rpt --offenders $(@D)/offenders.txt > $(@D)/before.log 2>&1; \
	  [ $$? -le 1 ] && [ -f $(@D)/offenders.txt ] || { tail -n 20 $(@D)/before.log; exit 1; }
	$(call backend_run,flow/clearance.tcl,$(@D),INPUT_DB=$(ECO12_PNR_DIR)/5_patch.odb OFFENDERS=$(@D)/offenders.txt \
	  SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/5_clear.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

# final views, the GDS, and the equivalence reference that sign-off reads beside them
eco12-final: $(ECO12_FINAL_DIR)/6_final.gds $(ECO12_REFERENCE)

$(ECO12_FINAL_DIR)/inputs.sha256: FORCE | $(ECO12_CLEAR_DIR)/5_clear.odb
	$(call pnr_stamp,cat $(ECO12_CLEAR_DIR)/inputs.sha256; sha256sum flow/finish.tcl flow/check_rules.py)

$(ECO12_FINAL_DIR)/6_final.odb: $(ECO12_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call backend_run,flow/finish.tcl,$(@D),ECO_DB=$(ECO12_CLEAR_DIR)/5_clear.odb SDC_FILE=$(FLOW_SDC))
	$(RULE_CHECK) --def $(@D)/6_final.def --clock-nets $(@D)/clock_nets.txt --out $(@D)/rules.rpt \
	  >> $(@D)/summary.txt
	@tail -n 1 $(@D)/summary.txt

$(ECO12_FINAL_DIR)/6_final.def $(ECO12_FINAL_DIR)/6_final.v: $(ECO12_FINAL_DIR)/6_final.odb ;

$(ECO12_FINAL_DIR)/gds.sha256: FORCE | $(ECO12_FINAL_DIR)/6_final.odb
	$(call pnr_stamp,cat $(ECO12_FINAL_DIR)/inputs.sha256; sha256sum flow/merge_gds.py $(CELL_GDS))

$(ECO12_FINAL_DIR)/6_final.gds: $(ECO12_FINAL_DIR)/gds.sha256
	rm -f $@
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO12_FINAL_DIR)/6_final.def --tech $(PLATFORM_COPY)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --top $(DESIGN) --out $@ \
	  > $(ECO12_FINAL_DIR)/merge.log 2>&1 || { tail -n 20 $(ECO12_FINAL_DIR)/merge.log; exit 1; }
	@cat $(ECO12_FINAL_DIR)/merge.log

# picture of the ECO's cells against release 1.1's layout, committed in runs/
eco12-picture: $(ECO12_FINAL_DIR)/6_final.gds
	$(PYTHON_EXE) flow/eco_picture.py --def $(ECO12_FINAL_DIR)/6_final.def --start-def $(ECO_FINAL_DIR)/6_final.def \
	  --changes $(ECO12_PNR_DIR)/changes.txt --floorplan $(PNR_DIR)/floorplan/floorplan.json \
	  $(addprefix --lef ,$(wildcard $(PLATFORM_COPY)/lef/fakeram*.lef)) --out runs/eco_1_2_cells.png \
	  --title "view_renderer release 1.2: flush handshake ECO cells, macros, FIFO"
