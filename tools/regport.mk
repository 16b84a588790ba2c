# the register port alone, with the synchronizer model of tb/regport, on the copies of releases 1.4 and 1.3 and,
# for figures only, release 1.2's, at each core period and seed of scripts/checks.mk. The bench judges release
# 1.4's frame count by default; +release names the older releases, whose count latency is one edge shorter.
# The RTL sets no time unit, so the simulator gives it one. Include after flow/eco12.mk to flow/eco14.mk,
# whose copies the targets need.
REGPORT_BENCH_FILES = tb/regport/regport_bench_pkg.sv tb/regport/sync_bit.sv \
  $(addprefix {rtl}/,register_port.sv settings_transfer.sv event_sync.sv event_handshake.sv gray_count_sync.sv \
  clock_gate.sv) tb/cells/ICGx1_ASAP7_75t_L.sv tb/regport/register_port_tb.sv
REGPORT_SIMULATE = $(SIMULATE) --timescale 1ns/1ps --threads 1 $(REGPORT_BENCH_FILES) --top register_port_tb {plusargs}

# power-up from random start values of the port's flops, in two states, beside the four-state runs
REGPORT_SIMULATE_START = $(SIMULATE) --timescale 1ns/1ps --threads 1 --two-state=random:{state} \
  --two-state-module register_port $(REGPORT_BENCH_FILES) --top register_port_tb {plusargs}

.PHONY: check-regport check-regport-faults

check-regport: $(ECO14_DESIGN) $(ECO13_DESIGN) $(ECO12_DESIGN)
	$(PYTHON) scripts/regport_bench.py --out $(CHECKS_DIR)/regport --jobs 4 --seeds $(REGPORT_SEEDS) \
	  --cases $(REGPORT_CASES) --simulate "$(REGPORT_SIMULATE)" --simulate-start "$(REGPORT_SIMULATE_START)" \
	  --start-states $(REGPORT_START_STATES) --start-cases $(REGPORT_START_CASES) --release release_1_4 $(REGPORT_RTL_1_4) \
	  --release release_1_3 $(REGPORT_RTL_1_3) +release=1.3 \
	  --figures release_1_2 $(REGPORT_RTL_1_2) +release=1.2 --period-ns $(REGPORT_CORE_PERIODS_NS) \
	  --pending tb/pending --key project:check-regport

# one textual fault at a time in copies of release 1.4's port, outside the repository; the bench must
# fail every copy with a fault and pass the copy without one
check-regport-faults: $(ECO14_DESIGN)
	$(PYTHON) scripts/regport_faults.py --rtl $(REGPORT_RTL_1_4) --out $(CHECKS_DIR)/regport_faults --jobs 4 \
	  --seed $(REGPORT_FAULT_SEED) --cases $(REGPORT_CASES) --period-ns $(firstword $(REGPORT_CORE_PERIODS_NS)) \
	  --simulate "$(REGPORT_SIMULATE)"
