SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
SYNTH_THREADS ?= 4
export FLOW_HOME
export TMPDIR := /tmp

include tools/tools.mk

.DEFAULT_GOAL := help

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

.PHONY: help designs synth-tile synth-top synth-units bench bench-tile bench-top equiv-tile equiv-top \
	signoff-quick signoff-early signoff signoff-tile signoff-top FORCE

help:
	@echo "targets: designs synth-tile synth-top synth-units bench equiv-tile"
	@echo "         model signoff-quick signoff-early signoff"
	@echo "         floorplan-tile place-tile floorplan-top place-top abstract-tile pictures"

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so stages follow content and not file dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(TOOL_VERSIONS)"; echo "variant $(VARIANT)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' designs/$(1).json)
bench_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/$(1).json)
bench_runs = $(shell python3 -c 'import json, sys; print("|".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/$(1).json)
first_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/$(1).json)

# DESIGN FILES
# designs/*.json list the RTL in dependency order and a bench run for each
# test case. They are written by designs/design_json.tcl.
designs:
	tclsh designs/design_json.tcl

TILE_FILES := $(call design_files,gat_tile,files)
TOP_FILES := $(call design_files,gat_top,files)

# Release 1.0's layouts, which release 1.1's ECO starts from, are built from
# release 1.0's RTL: eco/release10 holds its copies of the files that 1.1
# changed (the specification's Edge choice).
release10 = $(foreach file,$(1),$(firstword $(wildcard eco/release10/$(notdir $(file))) $(file)))
TILE_FILES_10 := $(call release10,$(TILE_FILES))
TOP_FILES_10 := $(call release10,$(TOP_FILES))

# SYNTHESIS
TILE_SYNTH := build/gat_tile/synth
TOP_SYNTH := build/gat_top/synth
TILE_LIBERTY := $(wildcard build/gat_tile/pnr/results/asap7/gat_tile/$(VARIANT)/gat_tile_slow.lib)

synth-tile: $(TILE_SYNTH)/gat_tile.v $(TILE_SYNTH)/gat_tile.sdc

synth-top: $(TOP_SYNTH)/gat_top.v $(TOP_SYNTH)/gat_top.sdc

$(TILE_SYNTH)/inputs.sha: FORCE
	$(call stamp,designs/gat_tile.json $(TILE_FILES_10) constraints/gat_tile_func.sdc tools/synth.tcl tools/tools.mk)

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp,designs/gat_top.json $(TOP_FILES_10) constraints/gat_top_func.sdc tools/synth.tcl tools/tools.mk $(TILE_LIBERTY))

# The tile is built alone, its register files as black boxes with Liberty.
$(TILE_SYNTH)/gat_tile.v: $(TILE_SYNTH)/inputs.sha
	printf '%s\n' $(TILE_FILES_10) > $(TILE_SYNTH)/files.f
	$(call synthesize,gat_tile,$(TILE_SYNTH)/files.f,constraints/gat_tile_func.sdc,$(TILE_SYNTH),-)

# The top takes the tile as a black box, timed by the tile's slow view once
# the flow has written it.
$(TOP_SYNTH)/gat_top.v: $(TOP_SYNTH)/inputs.sha
	printf '%s\n' $(TOP_FILES_10) > $(TOP_SYNTH)/files.f
	$(call synthesize,gat_top,$(TOP_SYNTH)/files.f,constraints/gat_top_func.sdc,$(TOP_SYNTH),gat_tile,$(TILE_LIBERTY))

$(TILE_SYNTH)/gat_tile.sdc: constraints/gat_tile_func.sdc
	mkdir -p $(@D)
	cp $< $@

$(TOP_SYNTH)/gat_top.sdc: constraints/gat_top_func.sdc
	mkdir -p $(@D)
	cp $< $@

# Cell counts by unit come from a second build that keeps each module.
synth-units: export SYNTH_BY_UNIT := 1
synth-units: $(TILE_SYNTH)/gat_tile.v $(TOP_SYNTH)/gat_top.v
	$(call synthesize,gat_tile,$(TILE_SYNTH)/files.f,constraints/gat_tile_func.sdc,$(TILE_SYNTH)/by_unit,-)
	$(call synthesize,gat_top,$(TOP_SYNTH)/files.f,constraints/gat_top_func.sdc,$(TOP_SYNTH)/by_unit,gat_tile,$(TILE_LIBERTY))
	cat $(TILE_SYNTH)/by_unit/units.txt $(TOP_SYNTH)/by_unit/units.txt

# PLACE AND ROUTE
TILE_NETLIST := $(TILE_SYNTH)/gat_tile.v
TILE_SDC := $(TILE_SYNTH)/gat_tile.sdc
TOP_NETLIST := $(TOP_SYNTH)/gat_top.v
TOP_SDC := $(TOP_SYNTH)/gat_top.sdc
-include flow/flow.mk
-include flow/scan.mk
-include scripts/checks.mk
-include eco/final.mk
-include eco/release11/release11.mk
-include eco/release12/release12.mk
-include eco/release12/top_eco.mk
-include eco/release13/top_eco.mk
include tests/fabric_reset/fabric_reset.mk
include tests/dealer_mutants/dealer_mutants.mk

# The flow's floorplan stamps hash the netlists, so these come first.
$(TILE_STAMPS)/floorplan.sha: $(TILE_NETLIST) $(TILE_SDC)
$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC)

# EQUIVALENCE
# Another netlist can be named, such as a damaged copy to see the check fail.
TILE_EQ_NETLIST ?= $(TILE_SYNTH)/gat_tile.v
TILE_EQ_DIR ?= build/gat_tile/equiv

equiv-tile: $(TILE_SYNTH)/gat_tile.v
	$(call equivalence,gat_tile,$(TILE_SYNTH)/files.f,$(TILE_EQ_NETLIST),$(TILE_SYNTH)/stages,tools/equiv_tile.yaml,$(TILE_EQ_DIR))

# The top is proved with the tiles as boxes compared at their pins; each tile
# has its own proof.
TOP_EQ_NETLIST ?= $(TOP_SYNTH)/gat_top.v
TOP_EQ_DIR ?= build/gat_top/equiv

equiv-top: $(TOP_SYNTH)/gat_top.v
	$(call equivalence,gat_top,$(TOP_SYNTH)/files.f,$(TOP_EQ_NETLIST),$(TOP_SYNTH)/stages,tools/equiv_top.yaml,$(TOP_EQ_DIR),gat_tile)

# BENCHES
# Each bench is built once by Verilator and run from the repository root for
# every entry of its plusargs, as sign-off runs it. A run passes when its last
# line before Verilator's own report is BENCH PASS and no error was printed.
bench: bench-tile bench-top

bench-tile: build/bench/gat_tile/Vgat_tile_tb
	$(call run_bench,gat_tile)

bench-top: build/bench/gat_top/Vgat_top_tb
	$(call run_bench,gat_top)

# Sign-off brings its own models of kit cells. The benches here need them
# for the two kit cells that the RTL instantiates, the clock gate and the
# scan lockup latch, as their Liberty describes them: a latch open while the
# clock is low, and for the clock gate an AND behind it.
define clock_gate_model
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(CLK or D)
    if (!CLK)
      Q = D;
endmodule
endef

# The whole recipe is expanded before its first line runs, so the folder is
# made during expansion, ahead of the file function.
build/bench/icg_model.v: Makefile
	$(shell mkdir -p $(@D))
	$(file >$@,$(clock_gate_model))
	@echo "wrote $@"

# The edge choice checker is bound into every tile of both benches here.
# Sign-off's design check refuses any bind, so designs/*.json do not list
# it. Sign-off runs the port checker in the tile's extra bench instead
# (gat_tile_choice_tb, [[extra_bench]] in signoff/gat_tile*.toml).
EDGE_CHOICE_CHECK := tb/gat_edge_choice_check.sv tb/gat_edge_choice_bind.sv

# Release 1.2's dealer cap checker is bound into the top bench's dealer
# where the RTL has the cap, in the copies that eco/release12 patches.
DEALER_CAP_CHECK := $(if $(shell grep -l deal_issuing rtl/gat_dealer.sv 2>/dev/null),tb/gat_dealer_cap_check.sv tb/gat_dealer_cap_bind.sv)
BENCH_CHECKS_gat_tile := $(EDGE_CHOICE_CHECK)
BENCH_CHECKS_gat_top := $(EDGE_CHOICE_CHECK) $(DEALER_CAP_CHECK)

define bench_rules
build/bench/$(1)/inputs.sha: FORCE
	$$(call stamp,designs/$(1).json $(call design_files,$(1),files) $(call bench_files,$(1)) $(BENCH_CHECKS_$(1)) rtl/models/*.v)

build/bench/$(1)/V$(1)_tb: build/bench/$(1)/inputs.sha build/bench/icg_model.v
	verilator --binary --timing -Wno-fatal -j 4 --top-module $(1)_tb -Mdir build/bench/$(1) -o V$(1)_tb \
		$(call design_files,$(1),files) rtl/models/*.v build/bench/icg_model.v $(BENCH_CHECKS_$(1)) $(call bench_files,$(1)) > build/bench/$(1)/build.log 2>&1 \
		|| { tail -30 build/bench/$(1)/build.log; exit 1; }
endef
$(foreach level,gat_tile gat_top,$(eval $(call bench_rules,$(level))))

define run_bench
@failed=0; runs='$(call bench_runs,$(1))'; IFS='|'; for run in $$runs; do IFS=' '; \
	log=build/bench/$(1)/$$(echo "$$run" | tr -c 'A-Za-z0-9=\n' '_').log; \
	timeout 300 build/bench/$(1)/V$(1)_tb $$run +period_ns=$(call first_period,$(1)) > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then echo "pass $(1) $$run"; \
	else echo "FAIL $(1) $$run ($$log)"; failed=1; fi; \
done; exit $$failed
endef

# RATES
# The top bench's rates of releases 1.0, 1.1 and 1.2 in both revisions on 20
# cases, each variant built in its own folder under build/rates, written to
# runs/rates.rst. Builds take four Verilator jobs beside four case generators,
# and the runs four at a time, so a run repeats exactly.
.PHONY: rates
rates: build/bench/icg_model.v final-tree
	python3 scripts/rates.py

# RATE TRACES
# Per-cycle traces of the degree run's batch of sources of 64 edges from a
# probe bench, for releases 1.1 and 1.0 on the committed case and generator
# seeds 2 to 20, with the lost cycles by class in build/trace/summary.txt.
# The prototypes of runs/degree64_*.patch are measured the same way, with
# their workload and hot runs.
.PHONY: trace-degree64 trace-degree64-prototypes
trace-degree64: build/bench/icg_model.v
	python3 scripts/degree64_trace.py --seeds 1-20

trace-degree64-prototypes: build/bench/icg_model.v
	python3 scripts/degree64_trace.py --seeds 1-20 --tests workload,hot --out build/trace-prototypes \
		--prototype favored=runs/degree64_favored.patch --prototype cap256=runs/degree64_cap256.patch

# MODEL CHECKS
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
.PHONY: model
model:
	@echo "model/murphi/model.mk is missing, so no model was checked"
	@exit 1
endif

# SIGN-OFF
signoff-quick:
	signoff run signoff/gat_tile.toml -D variant=$(VARIANT) --only lock,design,bench --out build/signoff/quick_tile
	signoff run signoff/gat_top.toml -D variant=$(VARIANT) --only lock,design,bench --out build/signoff/quick_top

# Early checks judge the placed layout where there is one, else the netlist.
early_input = $(firstword $(wildcard build/$(1)/pnr/results/asap7/$(1)/$(VARIANT)/3_place.def) build/$(1)/synth/$(1).v)

signoff-early: synth-tile synth-top
	signoff run signoff/gat_tile.toml -D variant=$(VARIANT) --early $(call early_input,gat_tile)
	signoff run signoff/gat_top.toml -D variant=$(VARIANT) --early $(call early_input,gat_top)

# The whole sign-off of both revisions: every level rebuilt to GDS (routed
# ECOs included) with its views, the sign-off command on each level, then
# the scan shift simulations and the project's own checks, base and final
# side by side (scripts/signoff_all.sh).
signoff:
	MAKE="$(MAKE)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff_all.sh

# The final revision has a configuration of its own at each level
# (SIGNOFF_SUFFIX = _final, set by eco/final.mk).
SIGNOFF_SUFFIX ?=
SIGNOFF_FLAGS ?=
SIGNOFF_TOP_CONFIG ?= signoff/gat_top$(SIGNOFF_SUFFIX).toml

# Whole runs of the top take one at a time, whichever revision they judge:
# one needs up to 25 GB, and two of them with a tile run beside them ran
# this 48 GB machine out of memory. A tile run needs up to 10 GB.
SIGNOFF_LOCK ?= $(CURDIR)/build/signoff.lock
SIGNOFF_TILE_CORES ?= 4
SIGNOFF_TOP_CORES ?= 8

signoff-tile: finish-tile abstract-tile
	signoff run signoff/gat_tile$(SIGNOFF_SUFFIX).toml -D variant=$(VARIANT) -j $(SIGNOFF_TILE_CORES) \
	  $(SIGNOFF_FLAGS) --out build/signoff/gat_tile-$(VARIANT)

signoff-top: finish-top
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_TOP_CONFIG) -D variant=$(VARIANT) -j $(SIGNOFF_TOP_CORES) \
	  $(SIGNOFF_FLAGS) --out build/signoff/gat_top-$(VARIANT)

FORCE:
