# it takes its variables, stamps and run macros from flow/flow.mk, so it is included after that file
VIEWS_DIR := build/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_SOURCE := $(FINAL_DIR)
FINAL_DB := $(VIEW_SOURCE)/6_final.odb
TECH_LEF := $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef
SDC_func := constraints/view_renderer_func.sdc
SDC_shift := constraints/view_renderer_shift.sdc

# modes and corners
VIEW_MODES := func shift
CORNERS_func := ss ff tt
CORNERS_shift := ss ff
PROCESS_ss := SS
PROCESS_ff := FF
PROCESS_tt := TT
SPEF_ss := max
SPEF_ff := min
SPEF_tt := max

# The hand-off SDC takes the mean clock arrival at the corner of the setup sign-off. Sign-off counts
# from the early or late arrival at one register near the mean instead, which moved the port slacks
# by up to 23 ps at SS on a routed test database. A file without the mean arrival would be 73 ps off on
# reg_clk there, so the tolerance lies between the two.
HANDOFF_CORNER := ss
HANDOFF_SLACK_TOLERANCE := 40

FUNC_LIBS := $(foreach corner,$(CORNERS_func),$(VIEWS_DIR)/$(DESIGN)_func_$(corner).lib)
SHIFT_LIBS := $(foreach corner,$(CORNERS_shift),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_SPEFS := $(VIEWS_DIR)/$(DESIGN)_max.spef $(VIEWS_DIR)/$(DESIGN)_min.spef
VIEW_COPIES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v
MANUFACTURABILITY_VIEW := $(VIEWS_DIR)/$(DESIGN)_manufacturability.rpt

.PHONY: handoff-views
handoff-views: $(VIEWS_DIR)/check.log

# stamps
# Every view comes from the routed database as it stands, which make final builds. The database
# stamp holds the final files' own hashes, so a new database reruns every view.
$(VIEW_WORK)/database.sha256: FORCE
	$(call pnr_stamp,(cd $(VIEW_SOURCE) && sha256sum 6_final.odb 6_final.def 6_final.v 6_final.gds))

$(VIEW_WORK)/extract.sha256: $(VIEW_WORK)/database.sha256 FORCE
	$(call pnr_stamp,cat $< && sha256sum flow/extract_view.tcl $(PLATFORM_COPY)/rcx_patterns.rules)

$(VIEW_WORK)/abstract.sha256: $(VIEW_WORK)/database.sha256 FORCE
	$(call pnr_stamp,cat $< && sha256sum flow/abstract.tcl flow/abstract_tracks.py $(PLATFORM_COPY)/rules/rules.json)

$(VIEW_WORK)/%_timing.sha256: $(VIEW_WORK)/database.sha256 FORCE
	$(call pnr_stamp,cat $< && sha256sum flow/timing_view.tcl flow/view_libs.tcl $(SDC_$*) $(SIGNOFF_SDC_HELPER))

$(VIEW_WORK)/%_handoff.sha256: $(VIEW_WORK)/database.sha256 FORCE
	$(call pnr_stamp,cat $< && echo $(HANDOFF_CORNER) $(HANDOFF_SLACK_TOLERANCE) && \
	  sha256sum flow/handoff_sdc.tcl flow/handoff_check.tcl flow/port_slacks.tcl flow/view_libs.tcl $(SDC_$*) $(SIGNOFF_SDC_HELPER))

$(VIEW_WORK)/manufacturability.sha256: $(VIEW_WORK)/database.sha256 FORCE
	$(call pnr_stamp,cat $< && sha256sum scripts/manufacturability.py scripts/layout_views.py scripts/checks.mk design.json)

# layout and netlist
# the GDS stamp starts with that of the database it was merged from, and a GDS of an older one stops here
$(VIEW_COPIES) &: $(VIEW_WORK)/database.sha256
	head -c $$(wc -c < $(VIEW_SOURCE)/inputs.sha256) $(VIEW_SOURCE)/gds.sha256 | cmp -s - $(VIEW_SOURCE)/inputs.sha256 \
	  || { echo "$(VIEW_SOURCE)/6_final.gds is older than the routed database: make final or eco-final"; exit 1; }
	cp $(VIEW_SOURCE)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(VIEW_SOURCE)/6_final.v $(VIEWS_DIR)/$(DESIGN).v

# parasitics
$(VIEW_SPEFS) &: $(VIEW_WORK)/extract.sha256
	rm -f $(VIEW_SPEFS)
	$(call pnr_run,flow/extract_view.tcl,$(VIEW_WORK)/extract,FINAL_DB=$(FINAL_DB) \
	  MAX_SPEF=$(VIEWS_DIR)/$(DESIGN)_max.spef MIN_SPEF=$(VIEWS_DIR)/$(DESIGN)_min.spef)

# abstract, reserved tracks open
$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_WORK)/abstract.sha256
	rm -f $@
	$(call pnr_run,flow/abstract.tcl,$(VIEW_WORK),FINAL_DB=$(FINAL_DB) ABSTRACT_FILE=$(VIEW_WORK)/abstract.lef)
	$(PYTHON) flow/abstract_tracks.py --lef $(VIEW_WORK)/abstract.lef --out $@ --tech $(TECH_LEF) \
	  --rules $(PLATFORM_COPY)/rules/rules.json --def $(VIEW_SOURCE)/6_final.def > $(VIEW_WORK)/abstract_tracks.log 2>&1 \
	  || { cat $(VIEW_WORK)/abstract_tracks.log; rm -f $@; exit 1; }
	@cat $(VIEW_WORK)/abstract_tracks.log

# mode constraints for the timing views
# set_driving_cell is left out, since the model would count the driving cell into every arc
$(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(mode)_timing.sdc): $(VIEW_WORK)/%_timing.sdc: $(VIEW_WORK)/%_timing.sha256
	grep -v '^set_driving_cell ' $(SDC_$*) > $@.new
	if grep -n set_driving_cell $@.new; then echo "$(SDC_$*): set_driving_cell left in $@"; exit 1; fi
	mv $@.new $@

# timing views, one session a corner with that corner's libraries alone
define timing_view
	rm -f $@
	$(call pnr_run,flow/timing_view.tcl,$(VIEW_WORK)/$(1)_$(2),PROCESS=$(PROCESS_$(2)) FINAL_DB=$(FINAL_DB) \
	  SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(SPEF_$(2)).spef SDC_FILE=$(VIEW_WORK)/$(1)_timing.sdc \
	  LIBRARY_NAME=$(DESIGN)_$(1)_$(2) VIEW_FILE=$@)
	@grep -h "^worst slack\|WARNING\|ERROR" $(VIEW_WORK)/$(1)_$(2)/timing_view.log | sed 's/^/$(1) $(2): /'
endef

$(FUNC_LIBS): $(VIEWS_DIR)/$(DESIGN)_func_%.lib: $(VIEW_WORK)/func_timing.sdc $(VIEW_SPEFS)
	$(call timing_view,func,$*)

$(SHIFT_LIBS): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(VIEW_WORK)/shift_timing.sdc $(VIEW_SPEFS)
	$(call timing_view,shift,$*)

# hand-off constraints
# Each mode file is read with the sign-off procedures, every port budget is written as a plain number,
# and the result is read again in a session of its own, where its port slacks must match.
$(HANDOFF_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_WORK)/%_handoff.sha256 $(VIEW_SPEFS)
	rm -f $@
	$(call pnr_run,flow/handoff_sdc.tcl,$(VIEW_WORK)/$*_handoff,MODE=$* PROCESS=$(PROCESS_$(HANDOFF_CORNER)) \
	  FINAL_DB=$(FINAL_DB) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(SPEF_$(HANDOFF_CORNER)).spef SDC_FILE=$(SDC_$*) \
	  HANDOFF_FILE=$(VIEW_WORK)/$*_handoff/handoff.sdc SLACK_FILE=$(VIEW_WORK)/$*_handoff/signoff_slacks.txt)
	$(call pnr_run,flow/handoff_check.tcl,$(VIEW_WORK)/$*_handoff,PROCESS=$(PROCESS_$(HANDOFF_CORNER)) \
	  FINAL_DB=$(FINAL_DB) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(SPEF_$(HANDOFF_CORNER)).spef \
	  HANDOFF_FILE=$(VIEW_WORK)/$*_handoff/handoff.sdc SLACK_FILE=$(VIEW_WORK)/$*_handoff/signoff_slacks.txt \
	  SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE))
	@grep -h "^mean arrival\|^handoff\|^port slacks" $(VIEW_WORK)/$*_handoff/handoff_sdc.log \
	  $(VIEW_WORK)/$*_handoff/handoff_check.log | sed 's/^/$*: /'
	cp $(VIEW_WORK)/$*_handoff/handoff.sdc $@

# manufacturability report
# A layout that misses a rule still gets its report, and the other views go on. A crash of the
# script, or a report without its summary, stops here.
$(MANUFACTURABILITY_VIEW): $(VIEW_WORK)/manufacturability.sha256
	rm -f $@
	@mkdir -p $(VIEW_WORK)/manufacturability
	$(MAKE) --no-print-directory check-manufacturability CHECK_DEF=$(VIEW_SOURCE)/6_final.def MANUFACTURABILITY_REPORT=$@ \
	  > $(VIEW_WORK)/manufacturability/check.log 2>&1; \
	  status=$$?; grep -h "^pass \|^MISS \|^NOT RUN \|^PASS: \|^FAIL: " $(VIEW_WORK)/manufacturability/check.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^FAIL: manufacturability of " $(VIEW_WORK)/manufacturability/check.log; then \
	    tail -n 30 $(VIEW_WORK)/manufacturability/check.log; rm -f $@; exit 1; fi; \
	  if [ ! -s $@ ] || ! grep -qx "Summary" $@; then echo "$@: no report with a summary"; rm -f $@; exit 1; fi

# view check
VIEW_FILES := $(VIEW_COPIES) $(VIEWS_DIR)/$(DESIGN).lef $(FUNC_LIBS) $(SHIFT_LIBS) $(HANDOFF_SDCS) $(VIEW_SPEFS) \
  $(MANUFACTURABILITY_VIEW)

$(VIEWS_DIR)/check.log: $(VIEW_FILES) flow/check_views.py
	rm -f $@
	$(PYTHON) flow/check_views.py --top $(DESIGN) --netlist $(VIEWS_DIR)/$(DESIGN).v --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  --def $(VIEW_SOURCE)/6_final.def $(addprefix --lib ,$(FUNC_LIBS) $(SHIFT_LIBS)) $(addprefix --sdc ,$(HANDOFF_SDCS)) \
	  $(addprefix --spef ,$(VIEW_SPEFS)) --report $(MANUFACTURABILITY_VIEW) --file $(VIEWS_DIR)/$(DESIGN).gds \
	  > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@
