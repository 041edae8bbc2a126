export DESIGN_NAME     = gat_top
export DESIGN_NICKNAME = gat_top
export PLATFORM        = asap7

FLOW_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_SHARED_DIR := $(FLOW_LEVEL_DIR)../scripts
TILE_VIEWS := $(FLOW_LEVEL_DIR)../../build/gat_tile/pnr/results/asap7/gat_tile/$(FLOW_VARIANT)

# NETLIST AND CONSTRAINTS
# Copied into the results folder as 1_2_yosys.v and 1_2_yosys.sdc by
# flow/flow.mk before this file is read.
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE            = $(RESULTS_DIR)/1_2_yosys.sdc

# TILES AND MACROS
# The tiles come in as macros, from the placed tile's abstract and its
# timing view of this corner.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(TILE_VIEWS)/gat_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(TILE_VIEWS)/gat_tile_$(if $(filter BC,$(CORNER)),fast,slow).lib
export GDS_ALLOW_EMPTY = fake.*

# CELLS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# FLOORPLAN
# Three tiles a row either side of a 50.22 um spine, 10.368 um channels
# (layout.tcl), derived in the specification's floorplan section.
export DIE_AREA  = 0 0 487.296 256.500
export CORE_AREA = 0 0 487.296 256.500
export FOOTPRINT_TCL         = $(FLOW_LEVEL_DIR)pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SHARED_DIR)/swap_scan_flops.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_LEVEL_DIR)macros.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_LEVEL_DIR)regions.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 0.54
export MACRO_PLACE_HALO      = 1.08 0.54
export TAPCELL_TCL           = $(FLOW_SHARED_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_LEVEL_DIR)pdn.tcl
export POST_PDN_TCL          = $(FLOW_SHARED_DIR)/save_floorplan.tcl

# Synchronizer and reset-synchronizer flops stay without scan.
export SCAN_KEEP_PLAIN = u_core_reset_sync.* u_fabric_reset_sync.* \
                         u_regs.u_core_reset.* u_regs.u_write_ack.* u_regs.u_status_toggle.* \
                         u_regs_core.u_fabric_reset.* u_regs_core.u_write_toggle.* u_regs_core.u_status_ack.*

# LAYERS
# Top signals reach M7, which crosses the tiles. M8 and M9 carry supply only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SHARED_DIR)/save_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SHARED_DIR)/save_detail_place.tcl
