# it takes its variables, stamps and run macros from flow/flow.mk, so it is included after that file
VIEWS_DIR := build/views
VIEW_WORK := $(VIEWS_DIR)/work
FUNC_SDC := constraints/view_renderer_func.sdc
SHIFT_SDC := constraints/view_renderer_shift.sdc
TECH_LEF := $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef

# kit process of each corner
VIEW_CORNERS := slow fast typical
PROCESS_slow := SS
PROCESS_fast := FF
PROCESS_typical := TT

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef .sdc _func.sdc _shift.sdc)

.PHONY: views
views: $(VIEWS_DIR)/check.log

# the views come from the routed database as it stands, which make final builds; each stamp holds
# the final stage's, so that a new database reruns them
$(VIEW_WORK)/final.sha256: FORCE
	$(call pnr_stamp,cat $(FINAL_DIR)/inputs.sha256 $(FINAL_DIR)/gds.sha256 && sha256sum $(FUNC_SDC) $(SHIFT_SDC))

$(VIEW_WORK)/abstract.sha256: FORCE
	$(call pnr_stamp,cat $(FINAL_DIR)/inputs.sha256 && \
	  sha256sum flow/abstract.tcl flow/abstract_tracks.py $(PLATFORM_COPY)/rules/rules.json)

$(VIEW_WORK)/timing.sha256: FORCE
	$(call pnr_stamp,cat $(FINAL_DIR)/inputs.sha256 && sha256sum flow/timing_view.tcl $(FUNC_SDC) $(SIGNOFF_SDC_HELPER))

# layout, netlist, parasitics and constraints
# the GDS stamp starts with that of the database it was merged from, and a GDS of an older one stops here
$(VIEW_COPIES) &: $(VIEW_WORK)/final.sha256
	head -c $$(wc -c < $(FINAL_DIR)/inputs.sha256) $(FINAL_DIR)/gds.sha256 | cmp -s - $(FINAL_DIR)/inputs.sha256 \
	  || { echo "$(FINAL_DIR)/6_final.gds is older than the routed database: make final"; exit 1; }
	cp $(FINAL_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(FINAL_DIR)/6_final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(FINAL_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef
	cp $(FINAL_DIR)/6_final.sdc $(VIEWS_DIR)/$(DESIGN).sdc
	cp $(FUNC_SDC) $(VIEWS_DIR)/$(DESIGN)_func.sdc
	cp $(SHIFT_SDC) $(VIEWS_DIR)/$(DESIGN)_shift.sdc

# abstract, reserved tracks open
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_WORK)/abstract.sha256
	rm -f $@
	$(call pnr_run,flow/abstract.tcl,$(VIEW_WORK),FINAL_DB=$(FINAL_DIR)/6_final.odb ABSTRACT_FILE=$(VIEW_WORK)/abstract.lef)
	$(PYTHON) flow/abstract_tracks.py --lef $(VIEW_WORK)/abstract.lef --out $@ --tech $(TECH_LEF) \
	  --rules $(PLATFORM_COPY)/rules/rules.json --def $(FINAL_DIR)/6_final.def > $(VIEW_WORK)/abstract_tracks.log 2>&1 \
	  || { cat $(VIEW_WORK)/abstract_tracks.log; rm -f $@; exit 1; }
	@cat $(VIEW_WORK)/abstract_tracks.log

# functional constraints for the models
# set_driving_cell is left out, since the model would count the driving cell into every arc
$(VIEW_WORK)/timing.sdc: $(VIEW_WORK)/timing.sha256
	grep -v '^set_driving_cell ' $(FUNC_SDC) > $@.new
	if grep -n set_driving_cell $@.new; then echo "$(FUNC_SDC): set_driving_cell left in $@"; exit 1; fi
	mv $@.new $@

# one session a corner, with that corner's libraries alone: with several corners loaded, the fast
# view would take the slow clock-to-output and hide hold misses at the top
$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_WORK)/timing.sdc
	rm -f $@
	$(call pnr_run,flow/timing_view.tcl,$(VIEW_WORK)/$*,PROCESS=$(PROCESS_$*) FINAL_DB=$(FINAL_DIR)/6_final.odb \
	  SPEF_FILE=$(FINAL_DIR)/6_final.spef SDC_FILE=$(VIEW_WORK)/timing.sdc LIBRARY_NAME=$(DESIGN)_$* VIEW_FILE=$@)
	@grep -h "^worst slack\|WARNING\|ERROR" $(VIEW_WORK)/$*/timing_view.log | sed 's/^/$*: /'

# view check
$(VIEWS_DIR)/check.log: $(VIEW_COPIES) $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) flow/check_views.py
	rm -f $@
	$(PYTHON) flow/check_views.py --top $(DESIGN) --netlist $(VIEWS_DIR)/$(DESIGN).v --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  $(addprefix --lib ,$(VIEW_LIBS)) $(addprefix --file ,$(filter-out %.v,$(VIEW_COPIES))) > $@.new 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -n 1 $@
