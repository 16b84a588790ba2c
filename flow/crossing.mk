# lag of the flush request behind the cleared write pointer at the core side, on release 1.1's routed
# database: releases 1.0 and 1.1 launch both on one video edge, and the pointer's third stage covers a
# lag of less than one core period
FLUSH_CROSSING_DIR := $(ECO_DIR)/flush_crossing
FLUSH_CROSSING_PERIOD_PS := 962

.PHONY: flush-crossing
flush-crossing: $(FLUSH_CROSSING_DIR)/lag.txt

$(FLUSH_CROSSING_DIR)/inputs.sha256: FORCE | $(ECO_FINAL_DIR)/6_final.odb
	$(call pnr_stamp,$(LAYOUT) -version; echo $(FLUSH_CROSSING_PERIOD_PS); sha256sum flow/flush_crossing.tcl \
	  flow/read_corners.tcl scripts/flush_crossing.py $(ECO_FINAL_DIR)/6_final.odb $(ECO_FINAL_DIR)/6_final.spef)

$(FLUSH_CROSSING_DIR)/lag.txt: $(FLUSH_CROSSING_DIR)/inputs.sha256
	rm -f $@
	$(call pnr_run,flow/flush_crossing.tcl,$(@D),FINAL_DB=$(ECO_FINAL_DIR)/6_final.odb SPEF_FILE=$(ECO_FINAL_DIR)/6_final.spef)
	$(PYTHON) scripts/flush_crossing.py $(@D)/paths.rpt --period-ps $(FLUSH_CROSSING_PERIOD_PS) --out $@
