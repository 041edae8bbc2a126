# SCAN SHIFT SIMULATION
# The chains are traced from a placed or routed netlist, and the testbench
# shifts a pseudo-random pattern through each of them with scan_en held
# high. The top runs with the tile netlist in each of its six tiles.
PYTHON ?= python3
# The routed netlist where there is one, else the placed one.
scan_netlist = $(firstword $(wildcard build/$(1)/pnr/results/asap7/$(1)/$(VARIANT)/6_final.v) \
	build/$(1)/pnr/results/asap7/$(1)/$(VARIANT)/3_place.v)
TILE_SCAN_NETLIST ?= $(call scan_netlist,gat_tile)
TOP_SCAN_NETLIST ?= $(call scan_netlist,gat_top)
SCAN_SIM_DIR ?= build/scan_shift

SCAN_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_MACRO_MODELS = rtl/models/fakeregfile_128x64.v rtl/models/fakeregfile_64x64.v

.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-bad

scan-shift-tile:
	$(call scan_trace,$(SCAN_SIM_DIR)/tile,gat_tile,$(TILE_SCAN_NETLIST))
	@$(call scan_shift,$(SCAN_SIM_DIR)/tile,$(TILE_SCAN_NETLIST))

scan-shift-top:
	$(call scan_trace,$(SCAN_SIM_DIR)/top,gat_top,$(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST))
	@$(call scan_shift,$(SCAN_SIM_DIR)/top,$(TOP_SCAN_NETLIST) $(TILE_SCAN_NETLIST))

# The negative test moves one flop's scan input onto the net before its
# neighbour, which drops that neighbour from its chain. The trace must
# refuse the copy, and the testbench, run on it with the table of the
# intact netlist, must fail. The target passes only when both fail.
scan-shift-tile-bad:
	$(call scan_trace,$(SCAN_SIM_DIR)/tile_bad,gat_tile,$(TILE_SCAN_NETLIST),--damage $(SCAN_SIM_DIR)/tile_bad/damaged.v)
	@if $(PYTHON) tb/scan/scan_chains.py --top gat_tile --include $(SCAN_SIM_DIR)/tile_bad/damaged.svh \
		$(SCAN_SIM_DIR)/tile_bad/damaged.v > $(SCAN_SIM_DIR)/tile_bad/damaged_trace.txt; then \
		cat $(SCAN_SIM_DIR)/tile_bad/damaged_trace.txt; echo "FAIL: the trace took the damaged netlist"; exit 1; fi
	@cat $(SCAN_SIM_DIR)/tile_bad/damaged_trace.txt
	@if $(call scan_shift,$(SCAN_SIM_DIR)/tile_bad,$(SCAN_SIM_DIR)/tile_bad/damaged.v); then \
		echo "FAIL: the scan shift simulation passed the damaged netlist"; exit 1; fi
	@echo "PASS: the trace and the scan shift simulation both refused the damaged netlist"

# $(call scan_trace,DIR,TOP,NETLISTS[,OPTIONS])
define scan_trace
@mkdir -p $(1)
@$(PYTHON) tb/scan/scan_chains.py --top $(2) --include $(1)/scan_chains.svh $(4) $(3) > $(1)/chains.txt; \
	status=$$?; cat $(1)/chains.txt; exit $$status
endef

# The kit's models come in RVT only. Every flavour of a cell has the same
# function, so the simulated copy names each cell by its RVT twin.
# $(call scan_shift,DIR,NETLISTS)
define scan_shift
{ rm -f $(1)/netlist_*.v; number=0; for netlist in $(2); do number=$$((number + 1)); \
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $$netlist > $(1)/netlist_$$number.v || exit 1; done; \
	printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(1)/netlist_*.v tb/scan/scan_shift_tb.sv > $(1)/files.f; \
	$(call gate_sim,$(1)/files.f,$(1),scan_shift_tb,$(1)/sim.log); status=$$?; \
	grep -E "^chain|SCAN SHIFT|FATAL|rror" $(1)/sim.log | head -40; \
	test $$status -eq 0 && test "$$(grep -c '^SCAN SHIFT PASS$$' $(1)/sim.log)" -eq 1; }
endef
