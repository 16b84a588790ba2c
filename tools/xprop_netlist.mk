# four-state power-up runs on a routed netlist, with the kit's cell models and no timing
XPROP_NETLIST ?= build/eco13/final/6_final.v
XPROP_NETLIST_WORK ?= $(abspath $(dir $(XPROP_NETLIST))..)/checks/xprop_netlist
XPROP_NETLIST_MODELS := tb/sram/fakeram7_256x256.sv tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv

.PHONY: check-xprop-netlist

# The runs under the power-up rule must all be clean, at eight clock phases for each of three release
# orders. The runs with the old short core reset are expected to fail: each must report an unknown
# output, with its signal and time, or the check could not see that fault and fails too. Three runs
# go side by side with one simulation thread each, since the simulator keeps a helper thread busy.
check-xprop-netlist:
	$(PYTHON) scripts/xprop_netlist.py $(XPROP_NETLIST) --work $(XPROP_NETLIST_WORK) --jobs 3 \
	  --simulate "$(SIMULATE) -nospecify --threads 1 --build-threads 1 -f {files} --top {top} {plusargs}" \
	  --kit-models $(ASAP7_KIT)/verilog/stdcell --models $(XPROP_NETLIST_MODELS) --testbench tests/xprop_netlist_tb.sv
