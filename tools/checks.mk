# checks that run the simulator, with their limits and inputs from scripts/checks.mk

CELL_MODELS := tb/sram/fakeram7_256x256.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv \
  tb/cells/ICGx1_ASAP7_75t_L.sv

# gather latency, on view_map and gather alone
LATENCY_RTL ?= rtl
LATENCY_SOURCES = $(addprefix $(LATENCY_RTL)/,clock_gate.sv disparity_select.sv bilinear_tap.sv view_map.sv gather.sv) \
  tb/cells/ICGx1_ASAP7_75t_L.sv tests/gather_latency_tb.sv

# four-state run from all unknown, on the RTL of a file list
XPROP_RTL_LIST ?= $(RTL_LIST)

.PHONY: check-latency check-xprop check-scan check-frame-end check-bench-grade check-fifo check-frame-count \
  check-frame-count-probe check-frame-abort check-frame-abort-probe

check-latency:
	@mkdir -p $(CHECKS_DIR)/latency
	$(SIMULATE) $(LATENCY_SOURCES) --top gather_latency_tb +max_latency=$(GATHER_LATENCY_MAX_CYCLES) \
	  > $(CHECKS_DIR)/latency/sim.log 2>&1; status=$$?; \
	  grep -h "^FIGURE\|^ERROR\|error:\|^GATHER LATENCY" $(CHECKS_DIR)/latency/sim.log; \
	  [ $$status -eq 0 ] && grep -qx "GATHER LATENCY PASS" $(CHECKS_DIR)/latency/sim.log

check-xprop:
	@mkdir -p $(CHECKS_DIR)/xprop
	$(SIMULATE) -f $(XPROP_RTL_LIST) $(CELL_MODELS) tests/xprop_tb.sv --top xprop_tb \
	  > $(CHECKS_DIR)/xprop/sim.log 2>&1; status=$$?; \
	  grep -h "^judged\|^FIGURE\|^ERROR\|error:\|^XPROP" $(CHECKS_DIR)/xprop/sim.log | head -n 40; \
	  [ $$status -eq 0 ] && grep -qx "XPROP PASS" $(CHECKS_DIR)/xprop/sim.log

# FRAME_COUNT's crossing alone, with the core periods side by side, each leaving its log and exit status. the probe
# runs the old crossing and passes only where the bench ran to its end and failed on a mixed value, so a compile
# error, a crash or a time-out fails it as well.
FRAME_COUNT_DIR = $(CHECKS_DIR)/frame_count
FRAME_COUNT_SUMMARY = ^core period\|steps failed\|^FIGURE\|error:\|^FATAL\|^FRAME COUNT
frame_count_runs = rm -rf $(2); mkdir -p $(2); \
  for period in $(FRAME_COUNT_CORE_PERIODS_NS); do \
    { timeout 600 $(SIMULATE) --timescale 1ns/1ps --threads 1 --seed $(FRAME_COUNT_SEED) \
      $(addprefix $(1)/,sync_bit.sv gray_count_sync.sv) tests/frame_count_tb.sv --top frame_count_tb \
      +core_period_ns=$$period +step_ps=$(FRAME_COUNT_STEP_PS) +aperture_ps=$(FRAME_COUNT_APERTURE_PS) \
      +late_percent=$(FRAME_COUNT_LATE_PERCENT) +max_edges=$(FRAME_COUNT_MAX_EDGES) \
      > $(2)/$$period.log 2>&1; echo $$? > $(2)/$$period.status; } & \
  done; wait; \
  for period in $(FRAME_COUNT_CORE_PERIODS_NS); do \
    grep -h "^ERROR" $(2)/$$period.log | head -n 5; grep -h "$(FRAME_COUNT_SUMMARY)" $(2)/$$period.log; \
  done

check-frame-count: $(ECO14_DESIGN)
	$(call frame_count_runs,$(FRAME_COUNT_RTL),$(FRAME_COUNT_DIR)/pass); status=0; \
	  for period in $(FRAME_COUNT_CORE_PERIODS_NS); do \
	    [ "$$(cat $(FRAME_COUNT_DIR)/pass/$$period.status)" = 0 ] && \
	      grep -qx "FRAME COUNT PASS" $(FRAME_COUNT_DIR)/pass/$$period.log || status=1; \
	  done; exit $$status

check-frame-count-probe: $(ECO13_DESIGN)
	$(call frame_count_runs,$(FRAME_COUNT_PROBE_RTL),$(FRAME_COUNT_DIR)/probe); status=0; \
	  for period in $(FRAME_COUNT_CORE_PERIODS_NS); do \
	    log=$(FRAME_COUNT_DIR)/probe/$$period.log; \
	    [ "$$(cat $(FRAME_COUNT_DIR)/probe/$$period.status)" = 1 ] && grep -qx "FRAME COUNT FAIL" $$log && \
	      grep -q "steps failed$$" $$log && grep -q "^ERROR mixed value" $$log || status=1; \
	  done; exit $$status

# the frame abort bench at the ports, on the RTL of a file list, with one run for each aborted entry and core period
# side by side, each leaving its log and exit status. a pass needs exit 0, FRAME ABORT PASS and no error line in every
# run. the probe runs a copy of release 1.4's RTL with the fault of FRAME_ABORT_FAULT and passes only where every run
# went to its end and failed on a missing frame, so a compile error, a crash or a time-out fails it as well.
FRAME_ABORT_DIR = $(CHECKS_DIR)/frame_abort
FRAME_ABORT_SUMMARY = ^core period\|^FIGURE\|^frame abort:\|error:\|^FATAL\|^FRAME ABORT
frame_abort_runs = rm -rf $(2); mkdir -p $(2); \
  for entry in $(FRAME_ABORT_ENTRIES); do for period in $(FRAME_ABORT_CORE_PERIODS_NS); do \
    { timeout 600 $(SIMULATE) --timescale 1ns/1ps --threads 1 -f $(1) $(CELL_MODELS) tests/frame_abort_tb.sv \
      --top frame_abort_tb +aborted_entry=$$entry +core_period_ns=$$period +case_dir=$(FRAME_ABORT_CASE) \
      > $(2)/$$entry-$$period.log 2>&1; echo $$? > $(2)/$$entry-$$period.status; } & \
  done; done; wait; \
  for entry in $(FRAME_ABORT_ENTRIES); do for period in $(FRAME_ABORT_CORE_PERIODS_NS); do \
    grep -h "^ERROR" $(2)/$$entry-$$period.log | head -n 5; grep -h "$(FRAME_ABORT_SUMMARY)" $(2)/$$entry-$$period.log; \
  done; done

check-frame-abort: $(ECO14_DESIGN)
	$(call frame_abort_runs,$(FRAME_ABORT_RTL_LIST),$(FRAME_ABORT_DIR)/pass); status=0; \
	  for entry in $(FRAME_ABORT_ENTRIES); do for period in $(FRAME_ABORT_CORE_PERIODS_NS); do \
	    log=$(FRAME_ABORT_DIR)/pass/$$entry-$$period.log; \
	    [ "$$(cat $(FRAME_ABORT_DIR)/pass/$$entry-$$period.status)" = 0 ] && grep -qx "FRAME ABORT PASS" $$log && \
	      ! grep -q "^ERROR" $$log || status=1; \
	  done; done; exit $$status

check-frame-abort-probe: $(ECO14_DESIGN)
	rm -rf $(FRAME_ABORT_DIR)/fault; mkdir -p $(FRAME_ABORT_DIR)/fault
	cp -r $(FRAME_ABORT_FAULT_SOURCE)/rtl $(FRAME_ABORT_DIR)/fault/
	patch -p1 -s -d $(FRAME_ABORT_DIR)/fault -i $(CURDIR)/$(FRAME_ABORT_FAULT)
	sed -e 's|^$(FRAME_ABORT_FAULT_SOURCE)/rtl/|$(FRAME_ABORT_DIR)/fault/rtl/|' $(ECO14_RTL_LIST) > $(FRAME_ABORT_DIR)/fault/files.f
	! grep -q "^$(FRAME_ABORT_FAULT_SOURCE)/" $(FRAME_ABORT_DIR)/fault/files.f
	$(call frame_abort_runs,$(FRAME_ABORT_DIR)/fault/files.f,$(FRAME_ABORT_DIR)/probe); status=0; \
	  for entry in $(FRAME_ABORT_ENTRIES); do for period in $(FRAME_ABORT_CORE_PERIODS_NS); do \
	    log=$(FRAME_ABORT_DIR)/probe/$$entry-$$period.log; \
	    [ "$$(cat $(FRAME_ABORT_DIR)/probe/$$entry-$$period.status)" = 1 ] && grep -qx "FRAME ABORT FAIL" $$log && \
	      grep -q "^frame abort:" $$log && grep -q "frames complete after" $$log || status=1; \
	  done; done; exit $$status

# finding E5 at rows 1078 to 1080 of a whole frame, on the patched copy
# the frame is far beyond the bench's time bar, so its test runs here alone, in about 15 s. a pass needs the line that
# counts the whole frame as well as the bench's own pass, so a run that stops early, crashes or times out fails.
FRAME_END_SOURCE ?= $(ECO_SOURCE)
FRAME_END_LOG = $(abspath $(CHECKS_DIR))/frame_end/sim.log

check-frame-end: $(ECO_DESIGN)
	@mkdir -p $(CHECKS_DIR)/frame_end
	cd $(FRAME_END_SOURCE) && timeout 600 $(SIMULATE) $(CELL_MODELS) -f rtl/files.f tb/view_renderer_tb.sv \
	  --top view_renderer_tb --threads 1 --build-threads 2 +test=frame_end > $(FRAME_END_LOG) 2>&1; status=$$?; \
	  grep -h "^frame end\|^ERROR\|error:\|^BENCH" $(FRAME_END_LOG) | head -n 40; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(FRAME_END_LOG) && ! grep -q "^ERROR\|^BENCH FAIL" $(FRAME_END_LOG) && \
	  grep -qx "frame end: 1080 rows, 8294400 panel pixels checked, input_overflow 1" $(FRAME_END_LOG)

# the current release's bench runs at the core period of the 1,188 MHz grade, whose exact counts the bench holds beside those
# of 962 ps. the bench is built once and its runs go side by side, each needing BENCH PASS and no error line.
GRADE_BENCH_DIR = $(abspath $(CHECKS_DIR))/bench_grade
GRADE_BENCH_SOURCE ?= $(ECO14_SOURCE)
GRADE_BENCH_DESIGN ?= $(ECO14_DESIGN)

check-bench-grade: $(GRADE_BENCH_DESIGN)
	@rm -rf $(GRADE_BENCH_DIR); mkdir -p $(GRADE_BENCH_DIR)
	cd $(GRADE_BENCH_SOURCE) && $(VERILATE) --binary --timing -Wno-fatal -j 4 --top-module view_renderer_tb \
	  -Mdir $(GRADE_BENCH_DIR)/obj -o bench $(CELL_MODELS) -f rtl/files.f tb/view_renderer_tb.sv \
	  > $(GRADE_BENCH_DIR)/build.log 2>&1 || { tail -n 20 $(GRADE_BENCH_DIR)/build.log; exit 1; }
	$(PYTHON) scripts/bench_period.py --design $(GRADE_BENCH_DESIGN) --binary $(GRADE_BENCH_DIR)/obj/bench --cwd $(GRADE_BENCH_SOURCE) \
	  --period-ns $(GRADE_CORE_PERIOD_NS) --out $(GRADE_BENCH_DIR) --jobs 6 \
	  --show "first pixel of each" --show "a row of 64 pixels closed" --pending tb/pending --key project:check-bench-grade

# the input FIFO alone, on release 1.2's and release 1.1's RTL at each core period. the RTL sets no time unit, so the
# simulator gives it one. release 1.1's runs fail on the stale acknowledge and are listed in tb/pending.
FIFO_BENCH_FILES = tb/fifo/fifo_bench_pkg.sv tb/fifo/sync_bit.sv {rtl}/async_fifo.sv {rtl}/clock_gate.sv \
  tb/cells/ICGx1_ASAP7_75t_L.sv tb/fifo/async_fifo_tb.sv

check-fifo: $(ECO_DESIGN) $(ECO12_DESIGN)
	$(PYTHON) scripts/fifo_bench.py --out $(CHECKS_DIR)/fifo --jobs 4 --seed $(FIFO_SEED) --cases $(FIFO_CASES) \
	  --simulate "$(SIMULATE) --timescale 1ns/1ps --threads 1 $(FIFO_BENCH_FILES) --top async_fifo_tb {plusargs}" \
	  --release release_1_2 $(FIFO_RTL_1_2) --release release_1_1 $(FIFO_RTL_1_1) +exact_edges=0 \
	  --period-ns $(FIFO_CORE_PERIODS_NS) --pending tb/pending --key project:check-fifo

# Gate-level models: the kit models RVT cells only, so the script maps each LVT and SLVT cell to its
# RVT twin. Timing checks are off, because the shift runs without delays.
check-scan:
	$(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --simulate "$(SIMULATE) -nospecify -f {files} --top {top} {plusargs}" \
	  --kit-models $(ASAP7_KIT)/verilog/stdcell --models $(CELL_MODELS) \
	  --period-ns $(SHIFT_PERIOD_NS) --work $(CHECKS_DIR)/scan
