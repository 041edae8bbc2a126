# RELEASE 1.3 TOP
# Release 1.3 mends the register block's resets (regs_reset.patch, and
# regs_reset_final.patch in the final revision) as a functional ECO of
# release 1.2's routed top. A variant named with 13 is release 1.3 of the
# variant named with 12: base13 of base12, final13 of final12. Its tile is
# release 1.1's, whose views are copied into its own folder, and its top is
# the ECO stage on release 1.2's routed top, carried out by release 1.2's
# ECO stage (eco/release12/eco_top.tcl) with this release's plan. Every
# later target (views, sign-off, scan shift, hand-off) is then made with
# VARIANT=base13 or final13 as for any variant.
ECO13_DIR := eco/release13
ECO13_REGS_PATCH := $(ECO13_DIR)/$(if $(filter final%,$(VARIANT)),regs_reset_final.patch,regs_reset.patch)

ifneq ($(filter %13,$(VARIANT)),)
ECO13_OF := $(VARIANT:%13=%12)
ECO13_TILE_OF := $(VARIANT:%13=%11)
ECO13_BUILD := build/eco13/$(VARIANT)
ECO13_START_TILE := build/gat_tile/pnr/results/asap7/gat_tile/$(ECO13_OF)
ECO13_START_TOP := build/gat_top/pnr/results/asap7/gat_top/$(ECO13_OF)
ECO13_START_SYNTH := build/eco12/$(ECO13_OF)/gat_top.v
ECO13_INPUTS := $(addprefix $(ECO13_DIR)/,gat_regs_reset_patch.sv patch.sdc eco_plan_top.py) $(ECO13_REGS_PATCH) \
	$(addprefix eco/release12/,eco_top.tcl netlist_sim.py eco_plan_top.py) tools/synth.tcl tools/tools.mk tools/pnr_eco.tcl
ECO13_LEFS = $(PLATFORM_LEFS) $(TILE_RESULTS)/gat_tile.lef
ECO13_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
ECO13_VIEWS = --lef $(ECO13_LEFS) --liberty $(ECO13_LIBERTY)

# ECO13_KEEP_START=1 takes release 1.2's layouts as they stand in the build
# folder, without making them first.
ECO13_KEEP_START ?= 0
ECO13_TILE_VIEWS := 6_final.gds 6_final.v 6_final.def 6_final.spef 6_final.odb 6_final.sdc gat_tile.lef \
	gat_tile_slow.lib gat_tile_typical.lib gat_tile_fast.lib \
	gat_tile_insertion_slow.txt gat_tile_insertion_typical.txt gat_tile_insertion_fast.txt

.PHONY: finish-tile finish-top eco-equiv-top eco-equiv-top-synth eco-equiv-top-route

finish-tile: $(TILE_RESULTS)/6_final.gds

finish-top: $(TOP_RESULTS)/6_final.gds

# TILE
# Release 1.2's tile, which is release 1.1's, unchanged: its views are copied.
$(TILE_STAMPS)/finish.sha: FORCE
	if [ "$(ECO13_KEEP_START)" != 1 ]; then \
	  $(MAKE) --no-print-directory VARIANT=$(ECO13_OF) finish-tile abstract-tile || exit 1; fi
	$(call content_stamp,$(addprefix $(ECO13_START_TILE)/,$(ECO13_TILE_VIEWS)))

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/finish.sha
	rm -rf $(TILE_RESULTS)
	mkdir -p $(TILE_RESULTS)
	cp $(addprefix $(ECO13_START_TILE)/,$(ECO13_TILE_VIEWS)) $(TILE_RESULTS)/
	touch $(TILE_RESULTS)/6_final.gds

$(filter-out $(TILE_RESULTS)/6_final.gds,$(addprefix $(TILE_RESULTS)/,$(ECO13_TILE_VIEWS))): $(TILE_RESULTS)/6_final.gds ;

# TOP
# The patch is synthesized alone and planned against release 1.2's routed
# top; release 1.2's ECO stage then edits, legalizes and routes it, the
# repair at the tiles' edges follows, and the flow's finishing stage writes
# the database, netlist, parasitics and GDS.
# The same edits on release 1.2's synthesized top give release 1.3's
# synthesized top ($(ECO13_BUILD)/gat_top.v).
$(TOP_STAMPS)/finish.sha: FORCE $(TILE_RESULTS)/6_final.gds
	if [ "$(ECO13_KEEP_START)" != 1 ]; then \
	  $(MAKE) --no-print-directory VARIANT=$(ECO13_OF) finish-top || exit 1; fi
	$(call content_stamp,$(addprefix $(ECO13_START_TOP)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc) \
	  $(ECO13_START_SYNTH) $(TILE_STAMPS)/finish.sha $(ECO13_INPUTS))

$(TOP_RESULTS)/5_5_eco.odb: $(TOP_STAMPS)/finish.sha
	mkdir -p $(ECO13_BUILD)/patch
	echo $(ECO13_DIR)/gat_regs_reset_patch.sv > $(ECO13_BUILD)/patch/files.f
	$(call synthesize,gat_regs_reset_patch,$(ECO13_BUILD)/patch/files.f,$(ECO13_DIR)/patch.sdc,$(ECO13_BUILD)/patch,-)
	python3 $(ECO13_DIR)/eco_plan_top.py $(ECO13_START_TOP)/6_final.v $(ECO13_START_TOP)/6_final.def \
	  $(ECO13_BUILD)/patch/gat_regs_reset_patch.v $(ECO13_VIEWS) -o $(ECO13_BUILD)/plan.tcl
	python3 $(ECO13_DIR)/eco_plan_top.py $(ECO13_START_SYNTH) - \
	  $(ECO13_BUILD)/patch/gat_regs_reset_patch.v $(ECO13_VIEWS) --verilog $(ECO13_BUILD)/gat_top.v
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/5_*
	cp $(ECO13_START_TOP)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	$(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/eco/release12/eco_top.tcl RUN_LOG_NAME_STEM=5_5_eco \
	  ECO_START=$(abspath $(ECO13_START_TOP))/6_final.odb ECO_PLAN=$(abspath $(ECO13_BUILD))/plan.tcl \
	  LAMONE_ECO_SETTINGS=$(ECO_TOOL_SETTINGS))
	mv $(TOP_RESULTS)/5_route.odb $@

# TILE EDGES
# The tile's rails and their via stacks reach past its outline, which its
# abstract does not show: they become obstructions of the top, and the nets
# routed too close to them are routed again (edge_repair.tcl).
ECO13_EDGE_INPUTS := $(addprefix $(ECO13_DIR)/,tile_edges.py edge_repair.tcl)

$(TOP_STAMPS)/edges.sha: FORCE $(TOP_RESULTS)/5_5_eco.odb
	$(call content_stamp,$(TOP_RESULTS)/5_5_eco.odb $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/gat_tile.lef \
	  $(ECO13_EDGE_INPUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/edges.sha
	python3 $(ECO13_DIR)/tile_edges.py $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/gat_tile.lef \
	  -o $(ECO13_BUILD)/tile_edges.tcl
	$(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/$(ECO13_DIR)/edge_repair.tcl RUN_LOG_NAME_STEM=5_6_edges \
	  EDGE_START=$(abspath $(TOP_RESULTS))/5_5_eco.odb EDGE_SHAPES=$(abspath $(ECO13_BUILD))/tile_edges.tcl)

$(TOP_STAMPS)/eco_finish.sha: FORCE $(TOP_RESULTS)/5_route.odb
	$(call content_stamp,$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(FINISH_SCRIPTS) eco/release12/eco_record_top.py)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco_finish.sha
	$(call flow_make,gat_top,do-finish)
	$(call flow_make,gat_top,do-gds)
	python3 eco/release12/eco_record_top.py $(ECO13_START_TOP)/6_final.def $(TOP_RESULTS)/6_final.def \
	  $(ECO13_BUILD)/record.json > $(ECO13_BUILD)/record.txt
	cat $(ECO13_BUILD)/record.txt

$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.odb: \
	$(TOP_RESULTS)/6_final.gds ;

# RTL OF RELEASE 1.3
# rtl/ stays release 1.1. Release 1.2's patch and then this one are applied
# to copies of the files that they change, and the top's file list and
# design file name the copies.
ECO13_RTL := $(ECO13_BUILD)/rtl
ECO13_PATCHES := eco/release12/dealer_cap.patch $(ECO13_REGS_PATCH)
ECO13_PATCHED := $(sort $(foreach patch,$(ECO13_PATCHES),$(shell sed -n 's|^+++ b/||p' $(patch))))
ECO13_DESIGN := $(ECO13_BUILD)/gat_top.json

$(ECO13_BUILD)/rtl.sha: FORCE
	$(call content_stamp,$(ECO13_PATCHES) $(ECO13_PATCHED) designs/gat_top.json)

$(ECO13_RTL)/files.f: $(ECO13_BUILD)/rtl.sha
	rm -rf $(ECO13_RTL)
	mkdir -p $(ECO13_RTL)
	tar cf - $(ECO13_PATCHED) | tar xf - -C $(ECO13_RTL)
	for patch in $(ECO13_PATCHES); do \
	  patch -d $(ECO13_RTL) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; done
	printf '%s\n' $(foreach file,$(TOP_FILES),$(if $(filter $(file),$(ECO13_PATCHED)),$(ECO13_RTL)/$(file),$(file))) > $@

.PHONY: eco13-design
eco13-design: $(ECO13_DESIGN)

$(ECO13_DESIGN): $(ECO13_RTL)/files.f
	python3 -c 'import json, sys; design = json.load(open("designs/gat_top.json")); \
	  design["files"] = [line.strip() for line in open(sys.argv[1]) if line.strip()]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# SYNTHESIS OF RELEASE 1.3
# Release 1.3's RTL synthesized afresh, with the tile as a box timed by its
# slow view. Its netlist is not laid out: its register table guides the
# synth link below.
TOP_SYNTH_13 := $(ECO13_BUILD)/synth

.PHONY: synth-top-13
synth-top-13: $(TOP_SYNTH_13)/gat_top.v

$(TOP_SYNTH_13)/inputs.sha: FORCE $(ECO13_RTL)/files.f
	$(call content_stamp,$(ECO13_RTL)/files.f $(shell cat $(ECO13_RTL)/files.f 2>/dev/null) \
	  constraints/gat_top_func.sdc tools/synth.tcl tools/tools.mk $(TILE_RESULTS)/gat_tile_slow.lib)

$(TOP_SYNTH_13)/gat_top.v: $(TOP_SYNTH_13)/inputs.sha $(TILE_RESULTS)/gat_tile_slow.lib
	$(call synthesize,gat_top,$(ECO13_RTL)/files.f,constraints/gat_top_func.sdc,$(TOP_SYNTH_13),gat_tile,$(TILE_RESULTS)/gat_tile_slow.lib)

# EQUIVALENCE OF THE ECO
# A chain of two proofs that the routed top equals release 1.3's RTL, the
# tiles as boxes compared at their pins, as for release 1.2:
#  synth  release 1.3's RTL against release 1.3's synthesized top, which is
#         release 1.2's synthesized top with the ECO's edits; registers free,
#         guided by the register table of release 1.3's own synthesis;
#  route  that netlist against the ECO'd routed netlist, register by
#         register, paired by name.
# ECO13_EQ_SYNTH and ECO13_EQ_NETLIST name other netlists, such as release
# 1.2's synthesized or routed top, which must fail.
ECO13_EQ_SYNTH ?= $(ECO13_BUILD)/gat_top.v
ECO13_EQ_NETLIST ?= $(TOP_RESULTS)/6_final.v
ECO13_EQ_DIR ?= $(ECO13_BUILD)/equiv

eco-equiv-top: eco-equiv-top-synth eco-equiv-top-route

eco-equiv-top-synth: $(ECO13_RTL)/files.f $(TOP_SYNTH_13)/gat_top.v
	test -f $(ECO13_EQ_SYNTH)
	rm -rf $(ECO13_EQ_DIR)/hints && mkdir -p $(ECO13_EQ_DIR)/hints
	cp $(TOP_SYNTH_13)/stages/ladder.txt $(ECO13_EQ_DIR)/hints/
	$(call equivalence,gat_top,$(ECO13_RTL)/files.f,$(ECO13_EQ_SYNTH),$(ECO13_EQ_DIR)/hints,tools/equiv_top_eco.yaml,$(ECO13_EQ_DIR)/synth,gat_tile)

eco-equiv-top-route: $(ECO13_RTL)/files.f
	test -f $(ECO13_BUILD)/gat_top.v
	$(call equivalence_boxes,gat_top,$(ECO13_RTL)/files.f,gat_tile,$(ECO13_EQ_DIR)/boxes)
	$(call equivalence_netlists,gat_top,$(ECO13_BUILD)/gat_top.v,$(ECO13_EQ_NETLIST),tools/equiv_top_eco_route.yaml,$(ECO13_EQ_DIR)/route,$(ECO13_EQ_DIR)/boxes/ref.v.boxes)

# TIMING BEFORE AND AFTER
# Setup and hold of release 1.2's routed top and of the ECO'd one, each mode
# at each corner in a session of its own (eco/release12/eco_timing.tcl).
ECO13_MODES := func shift
ECO13_CORNERS := slow:WC fast:BC

.PHONY: eco-timing-top
eco-timing-top: $(TOP_RESULTS)/6_final.gds
	rm -rf $(ECO13_BUILD)/timing && mkdir -p $(ECO13_BUILD)/timing
	for state in start eco; do \
	  if [ $$state = start ]; then results=$(abspath $(ECO13_START_TOP)); else results=$(abspath $(TOP_RESULTS)); fi; \
	  for mode in $(ECO13_MODES); do for corner in $(ECO13_CORNERS); do \
	    name=$${corner%%:*}; \
	    $(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/eco/release12/eco_timing.tcl CORNERS= CORNER=$${corner##*:} ECO_CELLS=eco13_* \
	      RUN_LOG_NAME_STEM=timing_$${state}_$${mode}_$${name} TIMING_DB=$$results/6_final.odb \
	      TIMING_SPEF=$$results/6_final.spef TIMING_SDC=$(FLOW_ROOT)/constraints/gat_top_$$mode.sdc \
	      TIMING_MODE=$$mode TIMING_CORNER=$$name \
	      TIMING_REPORT=$(abspath $(ECO13_BUILD))/timing/$${state}_$${mode}_$${name}.txt) > /dev/null || exit 1; \
	  done; done; \
	done
	cat $(ECO13_BUILD)/timing/*.txt

# SIGN-OFF
# Release 1.3's top has a configuration of its own in each revision, with
# the patched RTL's design file and a [frozen] table against release 1.2's
# routed top. Its tile is release 1.1's, judged by release 1.1's tile run.
SIGNOFF_TOP_CONFIG = signoff/gat_top$(SIGNOFF_SUFFIX)_release13.toml

.PHONY: eco13-tile-run
eco13-tile-run:
	test -f build/signoff/gat_tile-$(ECO13_TILE_OF)/report.json || $(MAKE) --no-print-directory VARIANT=$(ECO13_TILE_OF) signoff-tile

signoff-top: $(ECO13_DESIGN) eco13-tile-run
endif

ifneq ($(filter %13,$(VARIANT)),)
# PICTURE
# The ECO'd top around the new cells, highlighted (runs/gat_top_eco13.png).
.PHONY: eco-picture-top
eco-picture-top: $(TOP_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_ZOOM_FILE=build/gat_top/eco_$(VARIANT).png ECO_CELLS='eco13_*' \
	  ECO_FLOPS='eco13_*' LEF_FILES="$(PICTURE_LEFS)" $(OPENROAD_VIEW) -gui -no_init -no_splash \
	  eco/release12/picture_eco_top.tcl < /dev/null
endif

# RECORD TABLES
# The tables of runs/release13_top_eco.rst, from both revisions' ECO folders.
.PHONY: eco-tables-top-13
eco-tables-top-13:
	python3 eco/release12/eco_tables.py -o runs/release13_top_eco_tables.rst \
	  base=build/eco13/base13 final=$(FINAL_WORK)/eco13/final13
