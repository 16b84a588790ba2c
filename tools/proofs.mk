# survivors of the mutation check against their golden RTL
MUTANT_DIR := build/proofs
MUTANT_BUDGET_S ?= 1200
MUTANT_THREADS ?= 1
MUTANT_RESET_CYCLES ?= 16
MUTANTS_1_0 := M95 M101 M107
MUTANTS_1_1 := E7 E19 E21 E25 E97 E107

# smallest unit that holds each mutant, with its clocks and resets
UNIT_M95 := register_port
UNIT_M101 := row_sequencer
UNIT_M107 := view_lane
UNIT_E7 := input_stage
UNIT_E19 := input_stage
UNIT_E21 := input_stage
UNIT_E25 := input_stage
UNIT_E97 := input_stage
UNIT_E107 := view_renderer

UNIT_KEYS_view_renderer := --parameter LANES=$(LANES) --clock core_clk --clock video_clk --clock reg_clk \
  --reset core_rst_n=0 --reset video_rst_n=0 --reset reg_rst_n=0 --constant scan_en=0 --constant scan_mode=0
UNIT_KEYS_register_port := --clock reg_clk --clock core_clk \
  --reset reg_rst=1 --reset core_rst=1 --constant scan_en=0
UNIT_KEYS_row_sequencer := --parameter LANES=$(LANES) --clock clk --reset rst=1 --constant scan_en=0
UNIT_KEYS_view_lane := --parameter LANES=$(LANES) --parameter LANE=5 --clock clk --reset rst=1 --constant scan_en=0
UNIT_KEYS_input_stage := --clock video_clk --clock core_clk --reset video_rst=1 --reset core_rst=1 --constant scan_en=0

mutant_source = $(if $(filter $(MUTANTS_1_0),$(1)),. --files $(RTL_LIST),$(ECO_SOURCE) --files $(ECO_RTL_LIST))
mutant_proof = python3 tools/mutant_proof.py --name $(1) --patch tests/mutants/$(1).patch \
  --source $(call mutant_source,$(1)) --unit $(2) --folder $(MUTANT_DIR)/$(1)_$(2)$(4) $(3) \
  $(addprefix --lib ,$(ASAP7_LIBS) $(SRAM_LIBS)) $(UNIT_KEYS_$(2)) \
  --reset-cycles $(MUTANT_RESET_CYCLES) --budget $(MUTANT_BUDGET_S) --threads $(MUTANT_THREADS) \
  --synthesis $(SYNTHESIS) --equivalence $(EQUIVALENCE)

.PHONY: mutant-proofs mutant-proofs-top mutant-proofs-unit mutant-proofs-active

mutant-proofs: mutant-proofs-top mutant-proofs-unit mutant-proofs-active
mutant-proofs-top: $(addprefix mutant-proof-,$(MUTANTS_1_0) $(MUTANTS_1_1))
mutant-proofs-unit: $(addsuffix -unit,$(addprefix mutant-proof-,$(MUTANTS_1_0) $(MUTANTS_1_1)))
mutant-proofs-active: $(addsuffix -active,$(addprefix mutant-proof-,$(MUTANTS_1_0) $(MUTANTS_1_1)))

# whole design
$(addprefix mutant-proof-,$(MUTANTS_1_0)): mutant-proof-%:
	$(call mutant_proof,$*,$(TOP))

$(addprefix mutant-proof-,$(MUTANTS_1_1)): mutant-proof-%: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(TOP))

# smallest enclosing unit, whose inputs are free
$(addsuffix -unit,$(addprefix mutant-proof-,$(MUTANTS_1_0))): mutant-proof-%-unit:
	$(call mutant_proof,$*,$(UNIT_$*))

$(addsuffix -unit,$(addprefix mutant-proof-,$(MUTANTS_1_1))): mutant-proof-%-unit: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(UNIT_$*))

# whole design, with macro pins compared only while the macro is accessed
$(addsuffix -active,$(addprefix mutant-proof-,$(MUTANTS_1_0))): mutant-proof-%-active:
	$(call mutant_proof,$*,$(TOP),--active-pins,_active)

$(addsuffix -active,$(addprefix mutant-proof-,$(MUTANTS_1_1))): mutant-proof-%-active: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(TOP),--active-pins,_active)

# legal resets only: every reset pulse lasts four edges of its own clock or more
MASKED_MUTANTS := $(foreach name,$(MUTANTS_1_1),$(if $(filter input_stage,$(UNIT_$(name))),$(name)))

.PHONY: mutant-proofs-legal mutant-proofs-unit-legal mutant-proofs-unit-masked mutant-proofs-unit-masked-rows

mutant-proofs-legal: $(addsuffix -legal,$(addprefix mutant-proof-,$(MUTANTS_1_0) $(MUTANTS_1_1)))
mutant-proofs-unit-legal: $(addsuffix -unit-legal,$(addprefix mutant-proof-,$(MUTANTS_1_0) $(MUTANTS_1_1)))
mutant-proofs-unit-masked: $(addsuffix -unit-masked,$(addprefix mutant-proof-,$(MASKED_MUTANTS)))
mutant-proofs-unit-masked-rows: $(addsuffix -unit-masked-rows,$(addprefix mutant-proof-,$(MASKED_MUTANTS)))

$(addsuffix -legal,$(addprefix mutant-proof-,$(MUTANTS_1_0))): mutant-proof-%-legal:
	$(call mutant_proof,$*,$(TOP),--legal-resets,_legal)

$(addsuffix -legal,$(addprefix mutant-proof-,$(MUTANTS_1_1))): mutant-proof-%-legal: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(TOP),--legal-resets,_legal)

$(addsuffix -unit-legal,$(addprefix mutant-proof-,$(MUTANTS_1_0))): mutant-proof-%-unit-legal:
	$(call mutant_proof,$*,$(UNIT_$*),--legal-resets,_legal)

$(addsuffix -unit-legal,$(addprefix mutant-proof-,$(MUTANTS_1_1))): mutant-proof-%-unit-legal: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(UNIT_$*),--legal-resets,_legal)

# input_stage with legal resets, and its write outputs read as 0 while no write or row end is signalled
$(addsuffix -unit-masked,$(addprefix mutant-proof-,$(MASKED_MUTANTS))): mutant-proof-%-unit-masked: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(UNIT_$*),--legal-resets --mask-idle-writes,_masked)

# as above, and row_frame_start read as 0 while row_start is low
$(addsuffix -unit-masked-rows,$(addprefix mutant-proof-,$(MASKED_MUTANTS))): mutant-proof-%-unit-masked-rows: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(UNIT_$*),--legal-resets --mask-idle-writes --mask-idle-rows,_masked_rows)

# as -unit-masked, with the reset input also passed straight to the unit
$(addsuffix -unit-masked-direct,$(addprefix mutant-proof-,$(MASKED_MUTANTS))): mutant-proof-%-unit-masked-direct: $(ECO_DESIGN)
	$(call mutant_proof,$*,$(UNIT_$*),--legal-resets --direct-resets --mask-idle-writes,_masked_direct)
