# the four tools
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
LAYOUT := laypnr

# command forms for the rest of the project
SIMULATE := $(SIMULATOR) sim
VERILATE := $(SIMULATOR) verilate
LAYOUT_EXE := $(shell command -v $(LAYOUT))
REFERENCE := $(SYNTHESIS) ref

# design and kit
TOP := view_renderer
LANES ?= 8
RTL_LIST ?= rtl/files.f
FLOW_SDC ?= constraints/view_renderer_flow.sdc
FLOW_HOME ?= /opt/orfs/flow
ASAP7_KIT ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(ASAP7_KIT)/lib/NLDM/asap7sc7p5t_,\
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
SRAM_LIBS := $(addprefix $(ASAP7_KIT)/lib/NLDM/,fakeram7_256x256.lib fakeram_256x64.lib fakeram_256x128.lib)

# the specification's limit on SLVT cells, in percent of the standard cells
SLVT_MAX_PERCENT := 35

SYNTH_DIR := build/synth
RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) | tr ' ' '\n' | grep -v '^+' | grep .)
SYNTH_INPUTS = $(RTL_LIST) $(RTL_SOURCES) $(FLOW_SDC) tools/synth.tcl

.PHONY: synth synth-lanes equiv-synth equiv-placed FORCE
FORCE:

# A stamp holds the hash of each step's inputs and is rewritten only when that changes, so a step
# reruns on new content and never on new dates alone.
define write_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call write_stamp,$(SYNTHESIS) --version; echo LANES=$(LANES) SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) ASAP7_KIT=$(ASAP7_KIT),$(SYNTH_INPUTS))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	ASAP7_KIT=$(ASAP7_KIT) $(SYNTHESIS) tools/synth.tcl $(RTL_LIST) $(FLOW_SDC) $(LANES) $(SYNTH_DIR) $(SLVT_MAX_PERCENT) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log; cat $(SYNTH_DIR)/vt.txt

# trial builds of each lane count; their stamps must outlive the run, as make would delete them
LANE_COUNTS := 2 4 8
synth-lanes: $(foreach lanes,$(LANE_COUNTS),$(SYNTH_DIR)/lanes_$(lanes)/$(TOP).v)
.PRECIOUS: $(SYNTH_DIR)/lanes_%/inputs.sha256

$(SYNTH_DIR)/lanes_%/inputs.sha256: FORCE
	$(call write_stamp,$(SYNTHESIS) --version; echo LANES=$* SLVT_MAX_PERCENT=$(SLVT_MAX_PERCENT) ASAP7_KIT=$(ASAP7_KIT),$(SYNTH_INPUTS))

$(SYNTH_DIR)/lanes_%/$(TOP).v: $(SYNTH_DIR)/lanes_%/inputs.sha256
	rm -f $@
	ASAP7_KIT=$(ASAP7_KIT) $(SYNTHESIS) tools/synth.tcl $(RTL_LIST) $(FLOW_SDC) $* $(@D) $(SLVT_MAX_PERCENT) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }

# Equivalence with the RTL. eqcheck refuses paths through links, which build/ may be, and inputs in
# its own folder, so it runs in the real folder with its inputs in in/. Only exit 0 passes.
EQUIV_DIR := $(SYNTH_DIR)/equiv
EQUIV_BUDGET_S := 3600

equiv-synth: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.sha256: FORCE | $(SYNTH_DIR)/$(TOP).v
	$(call write_stamp,$(EQUIVALENCE) --version; echo LANES=$(LANES),$(SYNTH_DIR)/$(TOP).v $(RTL_LIST) $(RTL_SOURCES) tools/eqcheck_job.py)

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sha256
	rm -rf $@ $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(ASAP7_LIBS) $(SRAM_LIBS)) -G LANES=$(LANES) \
	  -o $(EQUIV_DIR)/synth/in/ref.v --findings $(EQUIV_DIR)/synth/in/ref.findings -f $(RTL_LIST) \
	  > $(EQUIV_DIR)/synth/ref.log 2>&1 || { cat $(EQUIV_DIR)/synth/ref.log; exit 1; }
	cp $(SYNTH_DIR)/$(TOP).v $(EQUIV_DIR)/synth/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/
	python3 tools/eqcheck_job.py --folder $(EQUIV_DIR)/synth --netlist $(EQUIV_DIR)/synth/in/$(TOP).v \
	  --stages $(EQUIV_DIR)/synth/in/stages $(addprefix --lib ,$(ASAP7_LIBS) $(SRAM_LIBS)) --budget $(EQUIV_BUDGET_S)
	cd $$(realpath $(EQUIV_DIR)/synth) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/synth/run.log
	touch $@

# the netlist of the layout flow once scan is stitched; the flow names it
PLACED_NETLIST ?= build/pnr/placed.v

equiv-placed: $(EQUIV_DIR)/placed.pass

$(EQUIV_DIR)/placed.sha256: FORCE | $(PLACED_NETLIST)
	$(call write_stamp,$(EQUIVALENCE) --version; echo LANES=$(LANES),$(PLACED_NETLIST) $(SYNTH_DIR)/$(TOP).v $(RTL_LIST) $(RTL_SOURCES) tools/eqcheck_job.py)

$(EQUIV_DIR)/placed.pass: $(EQUIV_DIR)/placed.sha256
	rm -rf $@ $(EQUIV_DIR)/placed
	mkdir -p $(EQUIV_DIR)/placed/in
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(ASAP7_LIBS) $(SRAM_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	  -o $(EQUIV_DIR)/placed/in/ref.v --findings $(EQUIV_DIR)/placed/in/ref.findings -f $(RTL_LIST) \
	  > $(EQUIV_DIR)/placed/ref.log 2>&1 || { cat $(EQUIV_DIR)/placed/ref.log; exit 1; }
	cp $(PLACED_NETLIST) $(EQUIV_DIR)/placed/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/placed/in/
	python3 tools/eqcheck_job.py --folder $(EQUIV_DIR)/placed --netlist $(EQUIV_DIR)/placed/in/$(TOP).v --scan \
	  --stages $(EQUIV_DIR)/placed/in/stages $(addprefix --lib ,$(ASAP7_LIBS) $(SRAM_LIBS)) --budget $(EQUIV_BUDGET_S)
	cd $$(realpath $(EQUIV_DIR)/placed) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
	  || { tail -n 5 run.log; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/placed/run.log
	touch $@

# layout-program commands that OpenROAD lacks, sourced by name from the flow's stages
LAYOUT_HOOKS := tools/laypnr

# macro models: a write replaces the word, an idle macro reads unknown
.PHONY: test-sram
test-sram:
	$(SIMULATE) tb/sram/fakeram7_256x256.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv \
	  tb/sram_model_tb.sv --top sram_model_tb > build/test_sram.log 2>&1 || { cat build/test_sram.log; exit 1; }
	@tail -n 1 build/test_sram.log
	@grep -q "^BENCH PASS$$" build/test_sram.log
