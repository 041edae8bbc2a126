# FLOORPLAN AND PLACEMENT
# Included by the top Makefile. The place-and-route command and the viewer
# come from the tool include; the fallbacks below serve a plain OpenROAD.
OPENROAD_EXE ?= openroad
OPENROAD_VIEW ?= openroad
FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
PNR_CORES ?= 4
# The folder of each level's flow settings: flow for the base revision,
# eco/flow for the final one (eco/final.mk).
FLOW_CONFIG_ROOT ?= flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Sub-make of the flow for one level: $(call flow_make,LEVEL,TARGETS)
define flow_make
cd $(FLOW_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_CONFIG_ROOT)/$(1)/config.mk \
	WORK_HOME=$(FLOW_ROOT)/build/$(1)/pnr \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(PNR_CORES) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	LAMONE_TOOL_SETTINGS=$(TOOL_SETTINGS_$(1)) \
	$(2)
endef

# Stage stamps hold a hash of the stage's inputs and are rewritten only when
# the hash changes, so a stage re-runs on changed content, never on a touch.
# A stamp that hashes an earlier stamp is made after that stage has run.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo "variant $(VARIANT)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

FLOORPLAN_SCRIPTS := flow/scripts/port_rows.tcl flow/scripts/swap_scan_flops.tcl \
	flow/scripts/tapcell.tcl flow/scripts/save_floorplan.tcl

# TILE
TILE_NETLIST ?= build/gat_tile/synth/gat_tile.v
TILE_SDC ?= constraints/gat_tile_func.sdc
TILE_RESULTS := build/gat_tile/pnr/results/asap7/gat_tile/$(VARIANT)
TILE_STAMPS := build/gat_tile/pnr/stamps/$(VARIANT)
TILE_FLOORPLAN_INPUTS := $(TILE_NETLIST) $(TILE_SDC) $(sort flow/gat_tile/config.mk $(FLOW_CONFIG_ROOT)/gat_tile/config.mk) \
	flow/gat_tile/pins.tcl flow/gat_tile/straps.tcl flow/gat_tile/macros.tcl flow/gat_tile/pdn.tcl \
	$(FLOORPLAN_SCRIPTS) $(FLOW_EXTRA_INPUTS_gat_tile)
TILE_PLACE_INPUTS := $(TILE_STAMPS)/floorplan.sha flow/gat_tile/config.mk \
	flow/scripts/save_global_place.tcl flow/scripts/save_detail_place.tcl

.PHONY: floorplan-tile place-tile check-floorplan-tile abstract-tile

floorplan-tile: $(TILE_RESULTS)/2_floorplan.def

place-tile: $(TILE_RESULTS)/3_place.def

$(TILE_STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/place.sha: FORCE $(TILE_RESULTS)/2_floorplan.def
	$(call content_stamp,$(TILE_PLACE_INPUTS))

$(TILE_RESULTS)/2_floorplan.def: $(TILE_STAMPS)/floorplan.sha
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call flow_make,gat_tile,do-1_synth do-floorplan)

$(TILE_RESULTS)/3_place.def: $(TILE_STAMPS)/place.sha $(TILE_RESULTS)/2_floorplan.def
	$(call flow_make,gat_tile,do-place)

check-floorplan-tile: $(TILE_RESULTS)/3_place.def
	$(call check_floorplan,gat_tile,$<,$(PLATFORM_LEFS))

# TOP
TOP_NETLIST ?= build/gat_top/synth/gat_top.v
TOP_SDC ?= constraints/gat_top_func.sdc
TOP_RESULTS := build/gat_top/pnr/results/asap7/gat_top/$(VARIANT)
TOP_STAMPS := build/gat_top/pnr/stamps/$(VARIANT)
TILE_ABSTRACT := $(TILE_RESULTS)/gat_tile.lef \
	$(foreach corner,slow typical fast,$(TILE_RESULTS)/gat_tile_$(corner).lib $(TILE_RESULTS)/gat_tile_insertion_$(corner).txt)
TOP_FLOORPLAN_INPUTS := $(TOP_NETLIST) $(TOP_SDC) $(TILE_ABSTRACT) $(sort flow/gat_top/config.mk $(FLOW_CONFIG_ROOT)/gat_top/config.mk) \
	flow/gat_top/pins.tcl flow/gat_top/straps.tcl flow/gat_top/layout.tcl flow/gat_top/macros.tcl flow/gat_top/regions.tcl \
	flow/gat_top/pdn.tcl $(FLOORPLAN_SCRIPTS) $(FLOW_EXTRA_INPUTS_gat_top)
TOP_PLACE_INPUTS := $(TOP_STAMPS)/floorplan.sha flow/gat_top/config.mk \
	flow/scripts/save_global_place.tcl flow/scripts/save_detail_place.tcl

.PHONY: floorplan-top place-top check-floorplan-top

floorplan-top: $(TOP_RESULTS)/2_floorplan.def

place-top: $(TOP_RESULTS)/3_place.def

$(TOP_STAMPS)/floorplan.sha: FORCE $(TILE_ABSTRACT)
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.sha: FORCE $(TOP_RESULTS)/2_floorplan.def
	$(call content_stamp,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/2_floorplan.def: $(TOP_STAMPS)/floorplan.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_make,gat_top,do-1_synth do-floorplan)

$(TOP_RESULTS)/3_place.def: $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/2_floorplan.def
	$(call flow_make,gat_top,do-place)

check-floorplan-top: $(TOP_RESULTS)/3_place.def
	$(call check_floorplan,gat_top,$<,$(PLATFORM_LEFS) $(TILE_RESULTS)/gat_tile.lef)

# CLOCK TREE, ROUTING, FINISH
# $(call later_stages,LEVEL,PREFIX,RESULTS,STAMPS,EXTRA_ROUTE_INPUTS)
# Each stage re-runs when the stamp of its inputs changes: the stamp of the
# stage before it (itself rewritten only on changed content) and the scripts
# that the stage sources.
CTS_SCRIPTS := flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/set_rc.tcl
ROUTE_SCRIPTS := flow/scripts/set_rc.tcl flow/scripts/eco_route.tcl flow/scripts/write_stage_def.tcl
FINISH_SCRIPTS := flow/scripts/set_rc.tcl

define later_stages
.PHONY: cts-$(2) route-$(2) finish-$(2)
cts-$(2): $(3)/4_cts.odb
route-$(2): $(3)/5_route.def
finish-$(2): $(3)/6_final.gds

$(4)/cts.sha: FORCE $(3)/3_place.def
	$$(call content_stamp,$(4)/place.sha $(CTS_SCRIPTS))

$(3)/4_cts.odb: $(4)/cts.sha $(3)/3_place.def
	$$(call flow_make,$(1),do-cts)

$(4)/route.sha: FORCE $(3)/4_cts.odb
	$$(call content_stamp,$(4)/cts.sha $(ROUTE_SCRIPTS))

$(3)/5_route.def: $(4)/route.sha $(3)/4_cts.odb
	$$(call flow_make,$(1),do-route)
	$$(call flow_make,$(1),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$$(call flow_make,$(1),run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_stage_def.tcl \
	  STAGE_NAME=5_route RUN_LOG_NAME_STEM=write_5_route)

$(4)/finish.sha: FORCE $(3)/5_route.def
	$$(call content_stamp,$(4)/route.sha $(FINISH_SCRIPTS) $(5))

$(3)/6_final.gds: $(4)/finish.sha $(3)/5_route.def
	$$(call flow_make,$(1),do-finish)
	$$(call flow_make,$(1),do-gds)

$(3)/6_final.def $(3)/6_final.v $(3)/6_final.spef: $(3)/6_final.gds ;
endef

# A variant named with 11 is release 1.1, whose routed layouts come from the
# ECO stage on release 1.0's (eco/release11/release11.mk); one named with 12
# is release 1.2, the ECO stage on release 1.1's top with release 1.1's
# tile and its views (eco/release12/top_eco.mk), and one named with 13
# release 1.3, the same on release 1.2's top (eco/release13/top_eco.mk).
ifeq ($(filter %11 %12 %13,$(VARIANT)),)
$(eval $(call later_stages,gat_tile,tile,$(TILE_RESULTS),$(TILE_STAMPS)))
$(eval $(call later_stages,gat_top,top,$(TOP_RESULTS),$(TOP_STAMPS),$(TILE_RESULTS)/6_final.gds))
endif

# Floorplan and scan targets: $(call check_floorplan,LEVEL,DEF,LEFS)
define check_floorplan
CHECK_LEVEL=$(1) CHECK_VARIANT=$(VARIANT) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
	  CHECK_CONFIG=flow/$(1)/config.mk \
	  $(OPENROAD_VIEW) -exit -no_init -no_splash scripts/check_floorplan.tcl
endef

PLATFORM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# TILE ABSTRACT
# One session a corner (CORNERS emptied, so only that corner's Liberty is
# read), from the final tile with its extracted parasitics and the
# functional SDC without its set_driving_cell lines, so that no view carries
# another corner's or the clock driver's delay.
TILE_ABSTRACT_INPUTS := $(TILE_STAMPS)/finish.sha flow/scripts/write_abstract.tcl flow/scripts/abstract_pins.py flow/flow.mk
# The top lays no wire of its own on M1 to M4 over a tile: those layers are
# the tile's alone, so its abstract covers them whole.
TILE_ABSTRACT_COVER := M1,M2,M3,M4

$(TILE_STAMPS)/abstract.sha: FORCE $(TILE_RESULTS)/6_final.gds
	$(call content_stamp,$(TILE_ABSTRACT_INPUTS))

abstract-tile: $(TILE_ABSTRACT)

ifeq ($(filter %12 %13,$(VARIANT)),)
$(TILE_ABSTRACT) &: $(TILE_STAMPS)/abstract.sha $(TILE_RESULTS)/6_final.gds
	$(call flow_make,gat_tile,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	  CORNERS= CORNER=WC ABSTRACT_CORNER=slow ABSTRACT_COVER=$(TILE_ABSTRACT_COVER) RUN_LOG_NAME_STEM=abstract_slow)
	$(call flow_make,gat_tile,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	  CORNERS= CORNER=TC ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical)
	$(call flow_make,gat_tile,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	  CORNERS= CORNER=BC ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast)
endif

# HAND-OFF VIEWS
# Each level of this revision under build/handoff/VARIANT/LEVEL: the GDS,
# the routed netlist and its extracted parasitics, the SDC of each mode and
# a timing view of each corner, and for the tile its LEF abstract. The
# top's views are written like the tile's, one session a corner, without
# a LEF. Nothing here is committed.
TOP_VIEWS := $(foreach corner,slow typical fast,$(TOP_RESULTS)/gat_top_$(corner).lib)
HANDOFF := build/handoff/$(VARIANT)

$(TOP_STAMPS)/views.sha: FORCE $(TOP_RESULTS)/6_final.gds
	$(call content_stamp,$(TOP_STAMPS)/finish.sha flow/scripts/write_abstract.tcl)

$(TOP_VIEWS) &: $(TOP_STAMPS)/views.sha $(TOP_RESULTS)/6_final.gds
	$(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	  CORNERS= CORNER=WC ABSTRACT_CORNER=slow ABSTRACT_LEF=0 RUN_LOG_NAME_STEM=views_slow)
	$(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	  CORNERS= CORNER=TC ABSTRACT_CORNER=typical ABSTRACT_LEF=0 RUN_LOG_NAME_STEM=views_typical)
	$(call flow_make,gat_top,run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_abstract.tcl \
	  CORNERS= CORNER=BC ABSTRACT_CORNER=fast ABSTRACT_LEF=0 RUN_LOG_NAME_STEM=views_fast)

.PHONY: handoff
handoff: $(TILE_ABSTRACT) $(TOP_VIEWS) $(TILE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gat_tile $(HANDOFF)/gat_top
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/gat_tile/gat_tile.gds
	cp $(TILE_RESULTS)/gat_tile.lef $(HANDOFF)/gat_tile/gat_tile.lef
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/gat_tile/gat_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/gat_tile/gat_tile.spef
	for corner in slow typical fast; do cp $(TILE_RESULTS)/gat_tile_$$corner.lib $(HANDOFF)/gat_tile/; done
	cp constraints/gat_tile_func.sdc constraints/gat_tile_shift.sdc $(HANDOFF)/gat_tile/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gat_top/gat_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/gat_top/gat_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/gat_top/gat_top.spef
	for corner in slow typical fast; do cp $(TOP_RESULTS)/gat_top_$$corner.lib $(HANDOFF)/gat_top/; done
	cp constraints/gat_top_func.sdc constraints/gat_top_shift.sdc $(HANDOFF)/gat_top/
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > MANIFEST
	@echo "hand-off views of the $(VARIANT) revision in $(HANDOFF):"; cut -c67- $(HANDOFF)/MANIFEST

# CELL GROWTH
# Cells that the tree, repair and hold fixing add to the tile after
# placement, stage by stage (scripts/cell_growth.tcl).
.PHONY: cell-growth-tile

cell-growth-tile: $(TILE_RESULTS)/6_final.odb
	GROWTH_RESULTS=$(TILE_RESULTS) GROWTH_STAGES="3_place 4_cts 5_1_grt 5_3_route_pre_eco 6_final" \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 scripts/cell_growth.tcl > build/gat_tile/cell_growth.log 2>&1 \
	  || { tail -5 build/gat_tile/cell_growth.log; exit 1; }
	sed -n '/^stage/,$$p' build/gat_tile/cell_growth.log

# PICTURES
.PHONY: pictures

pictures: build/gat_tile/place_$(VARIANT).png build/gat_top/place_$(VARIANT).png \
	build/gat_tile/final_$(VARIANT).png build/gat_top/final_$(VARIANT).png

build/gat_tile/place_$(VARIANT).png: $(TILE_RESULTS)/3_place.def flow/scripts/picture.tcl
	$(call picture,$<,$@)

build/gat_top/place_$(VARIANT).png: $(TOP_RESULTS)/3_place.def flow/scripts/picture.tcl
	$(call picture,$<,$@)

build/gat_tile/final_$(VARIANT).png: $(TILE_RESULTS)/6_final.def flow/scripts/picture.tcl
	$(call picture,$<,$@)

build/gat_top/final_$(VARIANT).png: $(TOP_RESULTS)/6_final.def flow/scripts/picture.tcl
	$(call picture,$<,$@)

define picture
QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) IMAGE_FILE=$(2) LEF_FILES="$(PICTURE_LEFS)" \
	  $(OPENROAD_VIEW) -exit -no_init -no_splash flow/scripts/picture.tcl
endef

PICTURE_LEFS = $(PLATFORM_LEFS) $(wildcard $(TILE_RESULTS)/gat_tile.lef)

.PHONY: FORCE
FORCE:
