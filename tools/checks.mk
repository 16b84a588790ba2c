# checks that run the simulator, with their limits and inputs from scripts/checks.mk

CELL_MODELS := tb/sram/fakeram7_256x256.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv \
  tb/cells/ICGx1_ASAP7_75t_L.sv

# gather latency, on view_map and gather alone
LATENCY_RTL ?= rtl
LATENCY_SOURCES = $(addprefix $(LATENCY_RTL)/,clock_gate.sv disparity_select.sv bilinear_tap.sv view_map.sv gather.sv) \
  tb/cells/ICGx1_ASAP7_75t_L.sv tests/gather_latency_tb.sv

# four-state run from all unknown, on the RTL of a file list
XPROP_RTL_LIST ?= $(RTL_LIST)

.PHONY: check-latency check-xprop check-scan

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

# Gate-level models: the kit models RVT cells only, so the script maps each LVT and SLVT cell to its
# RVT twin. Timing checks are off, because the shift runs without delays.
check-scan:
	$(PYTHON) scripts/scan_shift.py $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --simulate "$(SIMULATE) -nospecify -f {files} --top {top} {plusargs}" \
	  --kit-models $(ASAP7_KIT)/verilog/stdcell --models $(CELL_MODELS) \
	  --period-ns $(SHIFT_PERIOD_NS) --work $(CHECKS_DIR)/scan
