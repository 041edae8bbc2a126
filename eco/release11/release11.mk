# RELEASE 1.1
# Release 1.1 changes the tile's edge choice (the specification's Edge
# choice) as a functional ECO on release 1.0's routed tiles. A variant named
# with 11 is release 1.1 of the variant before it: base11 of base, final11
# of final. Its tile is the ECO stage on that variant's routed tile, which
# the flow builds first from release 1.0's RTL; its top is release 1.0's
# routed top with the new tile in its GDS. Every later target (views,
# sign-off, scan shift, own checks, hand-off) is then made with
# VARIANT=base11 or final11 as for any variant.
ECO_PATCH_DIR := eco/release11

ifneq ($(filter %11,$(VARIANT)),)
ECO_OF := $(VARIANT:%11=%)
ECO_BUILD := build/eco/$(VARIANT)
ECO_START_TILE := build/gat_tile/pnr/results/asap7/gat_tile/$(ECO_OF)
ECO_START_TOP := build/gat_top/pnr/results/asap7/gat_top/$(ECO_OF)
ECO_INPUTS := $(ECO_PATCH_DIR)/gat_edge_choice_patch.sv $(ECO_PATCH_DIR)/patch.sdc $(ECO_PATCH_DIR)/eco_plan.py \
	$(ECO_PATCH_DIR)/eco_tile.tcl $(ECO_PATCH_DIR)/eco_record.py $(ECO_PATCH_DIR)/release11.mk tools/synth.tcl tools/tools.mk
ECO_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: finish-tile finish-top eco-equiv-tile

finish-tile: $(TILE_RESULTS)/6_final.gds

finish-top: $(TOP_RESULTS)/6_final.gds

# TILE
# Release 1.0's tile is made up to date by the flow first; the stamp then
# follows its routed content and the ECO's own files.
$(TILE_STAMPS)/finish.sha: FORCE
	$(MAKE) --no-print-directory VARIANT=$(ECO_OF) finish-tile
	$(call content_stamp,build/gat_tile/pnr/stamps/$(ECO_OF)/finish.sha $(ECO_INPUTS))

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/finish.sha
	mkdir -p $(ECO_BUILD)/patch
	echo $(ECO_PATCH_DIR)/gat_edge_choice_patch.sv > $(ECO_BUILD)/patch/files.f
	$(call synthesize,gat_edge_choice_patch,$(ECO_BUILD)/patch/files.f,$(ECO_PATCH_DIR)/patch.sdc,$(ECO_BUILD)/patch,-)
	python3 $(ECO_PATCH_DIR)/eco_plan.py $(ECO_START_TILE)/6_final.v $(ECO_START_TILE)/6_final.def \
	  $(ECO_BUILD)/patch/gat_edge_choice_patch.v $(ECO_LEFS) -o $(ECO_BUILD)/plan.tcl
	python3 $(ECO_PATCH_DIR)/eco_plan.py $(TILE_SYNTH)/gat_tile.v - \
	  $(ECO_BUILD)/patch/gat_edge_choice_patch.v $(ECO_LEFS) --verilog $(ECO_BUILD)/gat_tile.v
	rm -rf $(TILE_RESULTS)
	mkdir -p $(TILE_RESULTS)
	cp $(ECO_START_TILE)/6_final.sdc $(TILE_RESULTS)/5_route.sdc
	$(call flow_make,gat_tile,run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO_PATCH_DIR)/eco_tile.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_START=$(abspath $(ECO_START_TILE))/6_final.odb ECO_PLAN=$(abspath $(ECO_BUILD))/plan.tcl)
	$(call flow_make,gat_tile,do-finish)
	$(call flow_make,gat_tile,do-gds)
	python3 $(ECO_PATCH_DIR)/eco_record.py $(ECO_START_TILE)/6_final.def $(TILE_RESULTS)/6_final.def \
	  > $(ECO_BUILD)/record.txt
	cat $(ECO_BUILD)/record.txt

$(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.odb: \
	$(TILE_RESULTS)/6_final.gds ;

# TOP
# Release 1.0's routed top, unchanged, takes the new tile's GDS in its
# merge; its views are written again from the new tile's.
$(TOP_STAMPS)/finish.sha: FORCE $(TILE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory VARIANT=$(ECO_OF) finish-top
	$(call content_stamp,build/gat_top/pnr/stamps/$(ECO_OF)/finish.sha $(TILE_STAMPS)/finish.sha)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/finish.sha $(TILE_ABSTRACT)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS) build/gat_top/pnr/logs/asap7/gat_top/$(VARIANT) build/gat_top/pnr/reports/asap7/gat_top/$(VARIANT)
	cp $(addprefix $(ECO_START_TOP)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) $(TOP_RESULTS)/
	cmp $(ECO_START_TOP)/6_final.def $(TOP_RESULTS)/6_final.def && echo "top layout: release 1.0's, byte for byte"
	$(call flow_make,gat_top,do-gds)

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.odb: \
	$(TOP_RESULTS)/6_final.gds ;

# SYNTHESIZED NETLIST OF RELEASE 1.1
# The ECO's edits applied to release 1.0's synthesized netlist
# ($(ECO_BUILD)/gat_tile.v, made with the layout above) are what sign-off's
# equiv check compares with the ECO'd layout. The changed RTL synthesized
# afresh (synth-tile-11) differs from release 1.0's netlist far beyond the
# change (54,962 cells against 52,254, with other arithmetic structure),
# and sign-off's equiv check left 15 exponent-unit registers undecided
# against it (run eco-tile-signoff-1).
TILE_SYNTH_11 := build/gat_tile/synth11

.PHONY: synth-tile-11
synth-tile-11: $(TILE_SYNTH_11)/gat_tile.v

$(TILE_SYNTH_11)/inputs.sha: FORCE
	$(call stamp,designs/gat_tile.json $(TILE_FILES) constraints/gat_tile_func.sdc tools/synth.tcl tools/tools.mk)

$(TILE_SYNTH_11)/gat_tile.v: $(TILE_SYNTH_11)/inputs.sha
	printf '%s\n' $(TILE_FILES) > $(TILE_SYNTH_11)/files.f
	$(call synthesize,gat_tile,$(TILE_SYNTH_11)/files.f,constraints/gat_tile_func.sdc,$(TILE_SYNTH_11),-)

# PICTURE
# The ECO'd tile around the new cells, highlighted (runs/gat_tile_eco11.png).
.PHONY: eco-picture-tile
eco-picture-tile: $(TILE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_ZOOM_FILE=build/gat_tile/eco_$(VARIANT).png \
	  LEF_FILES="$(PICTURE_LEFS)" $(OPENROAD_VIEW) -gui -no_init -no_splash $(ECO_PATCH_DIR)/picture_eco.tcl < /dev/null

# EQUIVALENCE OF THE ECO
# A chain of two proofs that the routed tile equals release 1.1's RTL:
#  synth  release 1.1's RTL against release 1.1's synthesized netlist, which
#         is release 1.0's synthesized netlist with the ECO's edits
#         ($(ECO_BUILD)/gat_tile.v); registers free, as the single proof was,
#         guided by the register table of release 1.1's own synthesis (its
#         stage netlists describe another netlist and are left out);
#  route  that netlist against the ECO'd routed netlist, register by
#         register (10,506 pairs by name, no search).
# A single proof of the routed netlist against the RTL, without hints,
# must find the register relation by search across the layout's scan and
# buffer structure: on the same inputs it took 40 s on some runs and ended
# at its 1,800 s budget with no relation on others (doc/checks.rst, ECO
# equivalence). ECO_EQ_SYNTH and ECO_EQ_NETLIST name other netlists, such
# as release 1.0's synthesized or routed tile, which must fail.
ECO_EQ_SYNTH ?= $(ECO_BUILD)/gat_tile.v
ECO_EQ_NETLIST ?= $(TILE_RESULTS)/6_final.v
ECO_EQ_DIR ?= $(ECO_BUILD)/equiv

.PHONY: eco-equiv-tile-synth eco-equiv-tile-route
eco-equiv-tile: eco-equiv-tile-synth eco-equiv-tile-route

eco-equiv-tile-synth: $(TILE_SYNTH_11)/gat_tile.v
	test -f $(ECO_EQ_SYNTH)
	rm -rf $(ECO_EQ_DIR)/ladder && mkdir -p $(ECO_EQ_DIR)/ladder
	cp $(TILE_SYNTH_11)/stages/ladder.txt $(ECO_EQ_DIR)/ladder/
	$(call equivalence,gat_tile,$(TILE_SYNTH_11)/files.f,$(ECO_EQ_SYNTH),$(ECO_EQ_DIR)/ladder,tools/equiv_tile_eco.yaml,$(ECO_EQ_DIR)/synth)

eco-equiv-tile-route:
	test -f $(ECO_BUILD)/gat_tile.v
	$(call equivalence_netlists,gat_tile,$(ECO_BUILD)/gat_tile.v,$(ECO_EQ_NETLIST),tools/equiv_tile_eco_route.yaml,$(ECO_EQ_DIR)/route)

# The chain ECO_EQ_RUNS times in a row, each in a folder of its own, and a
# table of each link's verdict and wall time (scripts/equiv_runs.py).
ECO_EQ_RUNS ?= 3

.PHONY: eco-equiv-repeat
eco-equiv-repeat:
	rm -rf $(ECO_BUILD)/equiv_repeat
	for run in $$(seq 1 $(ECO_EQ_RUNS)); do \
	  $(MAKE) --no-print-directory eco-equiv-tile ECO_EQ_DIR=$(ECO_BUILD)/equiv_repeat/$$run \
	    > $(ECO_BUILD)/equiv_repeat.$$run.log 2>&1 || echo "run $$run failed"; \
	done
	python3 scripts/equiv_runs.py $(ECO_BUILD)/equiv_repeat
endif
