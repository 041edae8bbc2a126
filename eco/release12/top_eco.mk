# RELEASE 1.2 TOP
# Release 1.2 adds the dealer's queue cap (dealer_cap.patch) to the top as a
# functional ECO of release 1.1's routed top. A variant named with 12 is
# release 1.2 of the variant named with 11: base12 of base11, final12 of
# final11. Its tile is release 1.1's, whose views are copied into its own
# folder, and its top is the ECO stage on release 1.1's routed top. Every
# later target (views, sign-off, scan shift, hand-off) is then made with
# VARIANT=base12 or final12 as for any variant.
ECO12_DIR := eco/release12

ifneq ($(filter %12,$(VARIANT)),)
ECO12_OF := $(VARIANT:%12=%11)
ECO12_BUILD := build/eco12/$(VARIANT)
ECO12_START_TILE := build/gat_tile/pnr/results/asap7/gat_tile/$(ECO12_OF)
ECO12_START_TOP := build/gat_top/pnr/results/asap7/gat_top/$(ECO12_OF)
ECO12_INPUTS := $(addprefix $(ECO12_DIR)/,gat_dealer_cap_patch.sv patch.sdc eco_plan_top.py netlist_sim.py \
	eco_top.tcl dealer_cap.patch) tools/synth.tcl tools/tools.mk tools/pnr_eco.tcl
ECO12_LEFS = $(PLATFORM_LEFS) $(TILE_RESULTS)/gat_tile.lef
ECO12_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ECO12_VIEWS = --lef $(ECO12_LEFS) --liberty $(ECO12_LIBERTY)

# ECO12_KEEP_START=1 takes release 1.1's layouts as they stand in the build
# folder, without making them first: for a folder that holds copies of them
# without the stamps of the stages before.
ECO12_KEEP_START ?= 0
ECO12_TILE_VIEWS := 6_final.gds 6_final.v 6_final.def 6_final.spef 6_final.odb 6_final.sdc gat_tile.lef \
	gat_tile_slow.lib gat_tile_typical.lib gat_tile_fast.lib \
	gat_tile_insertion_slow.txt gat_tile_insertion_typical.txt gat_tile_insertion_fast.txt

.PHONY: finish-tile finish-top eco-equiv-top eco-equiv-top-synth eco-equiv-top-route eco-record-top

finish-tile: $(TILE_RESULTS)/6_final.gds

finish-top: $(TOP_RESULTS)/6_final.gds

# TILE
# Release 1.1's tile, unchanged: its routed views and abstract are copied.
$(TILE_STAMPS)/finish.sha: FORCE
	if [ "$(ECO12_KEEP_START)" != 1 ]; then \
	  $(MAKE) --no-print-directory VARIANT=$(ECO12_OF) finish-tile abstract-tile || exit 1; fi
	$(call content_stamp,$(addprefix $(ECO12_START_TILE)/,$(ECO12_TILE_VIEWS)))

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/finish.sha
	rm -rf $(TILE_RESULTS)
	mkdir -p $(TILE_RESULTS)
	cp $(addprefix $(ECO12_START_TILE)/,$(ECO12_TILE_VIEWS)) $(TILE_RESULTS)/
	touch $(TILE_RESULTS)/6_final.gds

$(filter-out $(TILE_RESULTS)/6_final.gds,$(addprefix $(TILE_RESULTS)/,$(ECO12_TILE_VIEWS))): $(TILE_RESULTS)/6_final.gds ;

# TOP
# The patch is synthesized alone and planned against release 1.1's routed
# top; the ECO stage then edits, legalizes and routes it (eco_top.tcl), and
# the flow's finishing stage writes the database, netlist, parasitics and
# GDS. The same edits on release 1.1's synthesized top give release 1.2's
# synthesized top ($(ECO12_BUILD)/gat_top.v).
$(TOP_STAMPS)/finish.sha: FORCE $(TILE_RESULTS)/6_final.gds
	if [ "$(ECO12_KEEP_START)" != 1 ]; then \
	  $(MAKE) --no-print-directory VARIANT=$(ECO12_OF) finish-top || exit 1; fi
	$(call content_stamp,$(addprefix $(ECO12_START_TOP)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) \
	  $(TOP_SYNTH)/gat_top.v $(TILE_STAMPS)/finish.sha $(ECO12_INPUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/finish.sha
	mkdir -p $(ECO12_BUILD)/patch
	echo $(ECO12_DIR)/gat_dealer_cap_patch.sv > $(ECO12_BUILD)/patch/files.f
	$(call synthesize,gat_dealer_cap_patch,$(ECO12_BUILD)/patch/files.f,$(ECO12_DIR)/patch.sdc,$(ECO12_BUILD)/patch,-)
	python3 $(ECO12_DIR)/eco_plan_top.py $(ECO12_START_TOP)/6_final.v $(ECO12_START_TOP)/6_final.def \
	  $(ECO12_BUILD)/patch/gat_dealer_cap_patch.v $(ECO12_VIEWS) -o $(ECO12_BUILD)/plan.tcl
	python3 $(ECO12_DIR)/eco_plan_top.py $(TOP_SYNTH)/gat_top.v - \
	  $(ECO12_BUILD)/patch/gat_dealer_cap_patch.v $(ECO12_VIEWS) --verilog $(ECO12_BUILD)/gat_top.v
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_*
	cp $(ECO12_START_TOP)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	$(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO12_DIR)/eco_top.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_START=$(abspath $(ECO12_START_TOP))/6_final.odb ECO_PLAN=$(abspath $(ECO12_BUILD))/plan.tcl \
	  LAMONE_ECO_SETTINGS=$(ECO_TOOL_SETTINGS))

# The ECO's database is kept, so that a change of the finishing stage alone
# starts from it. The finished views are not removed with the ECO's own
# files: make has already judged them, and an ECO that gives the same
# database leaves them valid.
$(TOP_STAMPS)/eco_finish.sha: FORCE $(TOP_RESULTS)/5_route.odb
	$(call content_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(FINISH_SCRIPTS) $(ECO12_DIR)/eco_record_top.py)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco_finish.sha
	$(call flow_make,gat_top,do-finish)
	$(call flow_make,gat_top,do-gds)
	python3 $(ECO12_DIR)/eco_record_top.py $(ECO12_START_TOP)/6_final.def $(TOP_RESULTS)/6_final.def \
	  $(ECO12_BUILD)/record.json > $(ECO12_BUILD)/record.txt
	cat $(ECO12_BUILD)/record.txt

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.odb: \
	$(TOP_RESULTS)/6_final.gds ;

# RTL OF RELEASE 1.2
# rtl/ stays release 1.1. The patch is applied to copies of the files that
# it changes, and the top's file list and design file name the copies.
ECO12_RTL := $(ECO12_BUILD)/rtl
ECO12_PATCHED := $(shell sed -n 's|^+++ b/||p' $(ECO12_DIR)/dealer_cap.patch)
ECO12_DESIGN := $(ECO12_BUILD)/gat_top.json

$(ECO12_BUILD)/rtl.sha: FORCE
	$(call content_stamp,$(ECO12_DIR)/dealer_cap.patch $(ECO12_PATCHED) designs/gat_top.json)

$(ECO12_RTL)/files.f: $(ECO12_BUILD)/rtl.sha
	rm -rf $(ECO12_RTL)
	mkdir -p $(ECO12_RTL)
	tar cf - $(ECO12_PATCHED) | tar xf - -C $(ECO12_RTL)
	patch -d $(ECO12_RTL) -p1 --no-backup-if-mismatch --forward --quiet < $(ECO12_DIR)/dealer_cap.patch
	printf '%s\n' $(foreach file,$(TOP_FILES),$(if $(filter $(file),$(ECO12_PATCHED)),$(ECO12_RTL)/$(file),$(file))) > $@

# Sign-off reads the RTL from the design file, so release 1.2's names the
# patched copies and is otherwise the top's own.
.PHONY: eco12-design
eco12-design: $(ECO12_DESIGN)

$(ECO12_DESIGN): $(ECO12_RTL)/files.f
	python3 -c 'import json, sys; design = json.load(open("designs/gat_top.json")); \
	  design["files"] = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# SYNTHESIS OF RELEASE 1.2
# Release 1.2's RTL synthesized afresh, with the tile as a box timed by its
# slow view. Its netlist is not laid out: its register table (ladder.txt)
# guides the synth link below, as release 1.1's did for the tile.
TOP_SYNTH_12 := $(ECO12_BUILD)/synth

.PHONY: synth-top-12
synth-top-12: $(TOP_SYNTH_12)/gat_top.v

$(TOP_SYNTH_12)/inputs.sha: FORCE $(ECO12_RTL)/files.f
	$(call content_stamp,$(ECO12_RTL)/files.f $(shell cat $(ECO12_RTL)/files.f 2>/dev/null) \
	  constraints/gat_top_func.sdc tools/synth.tcl tools/tools.mk $(TILE_RESULTS)/gat_tile_slow.lib)

$(TOP_SYNTH_12)/gat_top.v: $(TOP_SYNTH_12)/inputs.sha $(TILE_RESULTS)/gat_tile_slow.lib
	$(call synthesize,gat_top,$(ECO12_RTL)/files.f,constraints/gat_top_func.sdc,$(TOP_SYNTH_12),gat_tile,$(TILE_RESULTS)/gat_tile_slow.lib)

# EQUIVALENCE OF THE ECO
# A chain of two proofs that the routed top equals release 1.2's RTL, the
# tiles as boxes compared at their pins:
#  synth  release 1.2's RTL against release 1.2's synthesized top, which is
#         release 1.1's synthesized top with the ECO's edits; registers free,
#         guided by the register table of release 1.2's own synthesis;
#  route  that netlist against the ECO'd routed netlist, register by
#         register, paired by name.
# ECO12_EQ_SYNTH and ECO12_EQ_NETLIST name other netlists, such as release
# 1.1's synthesized or routed top, which must fail.
ECO12_EQ_SYNTH ?= $(ECO12_BUILD)/gat_top.v
ECO12_EQ_NETLIST ?= $(TOP_RESULTS)/6_final.v
ECO12_EQ_DIR ?= $(ECO12_BUILD)/equiv

eco-equiv-top: eco-equiv-top-synth eco-equiv-top-route

eco-equiv-top-synth: $(ECO12_RTL)/files.f $(TOP_SYNTH_12)/gat_top.v
	test -f $(ECO12_EQ_SYNTH)
	rm -rf $(ECO12_EQ_DIR)/hints && mkdir -p $(ECO12_EQ_DIR)/hints
	cp $(TOP_SYNTH_12)/stages/ladder.txt $(ECO12_EQ_DIR)/hints/
	$(call equivalence,gat_top,$(ECO12_RTL)/files.f,$(ECO12_EQ_SYNTH),$(ECO12_EQ_DIR)/hints,tools/equiv_top_eco.yaml,$(ECO12_EQ_DIR)/synth,gat_tile)

eco-equiv-top-route: $(ECO12_RTL)/files.f
	test -f $(ECO12_BUILD)/gat_top.v
	$(call equivalence_boxes,gat_top,$(ECO12_RTL)/files.f,gat_tile,$(ECO12_EQ_DIR)/boxes)
	$(call equivalence_netlists,gat_top,$(ECO12_BUILD)/gat_top.v,$(ECO12_EQ_NETLIST),tools/equiv_top_eco_route.yaml,$(ECO12_EQ_DIR)/route,$(ECO12_EQ_DIR)/boxes/ref.v.boxes)

# The chain ECO12_EQ_RUNS times in a row, each in a folder of its own, and a
# table of each link's verdict and wall time (scripts/equiv_runs.py).
ECO12_EQ_RUNS ?= 3

.PHONY: eco-equiv-top-repeat
eco-equiv-top-repeat:
	rm -rf $(ECO12_BUILD)/equiv_repeat
	for run in $$(seq 1 $(ECO12_EQ_RUNS)); do \
	  $(MAKE) --no-print-directory eco-equiv-top ECO12_EQ_DIR=$(ECO12_BUILD)/equiv_repeat/$$run \
	    > $(ECO12_BUILD)/equiv_repeat.$$run.log 2>&1 || echo "run $$run failed"; \
	done
	python3 scripts/equiv_runs.py $(ECO12_BUILD)/equiv_repeat
endif

ifneq ($(filter %12,$(VARIANT)),)
# TIMING BEFORE AND AFTER
# Setup and hold of release 1.1's routed top and of the ECO'd one, each mode
# at each corner in a session of its own, on the flow's own extraction
# (eco_timing.tcl). One line a run in $(ECO12_BUILD)/timing/*.txt.
ECO12_MODES := func shift
ECO12_CORNERS := slow:WC fast:BC

.PHONY: eco-timing-top
eco-timing-top: $(TOP_RESULTS)/6_final.gds
	rm -rf $(ECO12_BUILD)/timing && mkdir -p $(ECO12_BUILD)/timing
	for state in start eco; do \
	  if [ $$state = start ]; then results=$(abspath $(ECO12_START_TOP)); else results=$(abspath $(TOP_RESULTS)); fi; \
	  for mode in $(ECO12_MODES); do for corner in $(ECO12_CORNERS); do \
	    name=$${corner%%:*}; \
	    $(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO12_DIR)/eco_timing.tcl CORNERS= CORNER=$${corner##*:} \
	      RUN_LOG_NAME_STEM=timing_$${state}_$${mode}_$${name} TIMING_DB=$$results/6_final.odb \
	      TIMING_SPEF=$$results/6_final.spef TIMING_SDC=$(FLOW_ROOT)/constraints/gat_top_$$mode.sdc \
	      TIMING_MODE=$$mode TIMING_CORNER=$$name \
	      TIMING_REPORT=$(abspath $(ECO12_BUILD))/timing/$${state}_$${mode}_$${name}.txt) > /dev/null || exit 1; \
	  done; done; \
	done
	cat $(ECO12_BUILD)/timing/*.txt

# PICTURE
# The ECO'd top around the new cells, highlighted (runs/gat_top_eco12.png).
.PHONY: eco-picture-top
eco-picture-top: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_ZOOM_FILE=build/gat_top/eco_$(VARIANT).png \
	  LEF_FILES="$(PICTURE_LEFS)" $(OPENROAD_VIEW) -gui -no_init -no_splash $(ECO12_DIR)/picture_eco_top.tcl < /dev/null

# SIGN-OFF
# Release 1.2's top has a configuration of its own in each revision, with
# the patched RTL's design file and a [frozen] table against release 1.1's
# routed top. Its tile is release 1.1's, judged by release 1.1's tile run on
# the same GDS, which is made first unless it exists.
SIGNOFF_TOP_CONFIG = signoff/gat_top$(SIGNOFF_SUFFIX)_release12.toml

.PHONY: eco12-tile-run
eco12-tile-run:
	test -f build/signoff/gat_tile-$(ECO12_OF)/report.json || $(MAKE) --no-print-directory VARIANT=$(ECO12_OF) signoff-tile

signoff-top: $(ECO12_DESIGN) eco12-tile-run
endif

# RECORD TABLES
# The tables of runs/release12_top_eco.rst, from both revisions' ECO folders
# (eco_tables.py); a revision not yet built shows as not run.
.PHONY: eco-tables-top
eco-tables-top:
	python3 $(ECO12_DIR)/eco_tables.py -o runs/release12_top_eco_tables.rst \
	  base=build/eco12/base12 final=$(FINAL_WORK)/eco12/final12
