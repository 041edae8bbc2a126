export DESIGN_NAME     = gat_tile
export DESIGN_NICKNAME = gat_tile
export PLATFORM        = asap7

FLOW_LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
FLOW_SHARED_DIR := $(FLOW_LEVEL_DIR)../scripts

# NETLIST AND CONSTRAINTS
# The synthesized netlist and its SDC are copied into the results folder
# as 1_2_yosys.v and 1_2_yosys.sdc by flow/flow.mk before this file is read.
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE            = $(RESULTS_DIR)/1_2_yosys.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CELLS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

# FLOORPLAN
# Outline 155.520 x 103.140 um: 2880 sites by 382 rows, derived in the
# specification's floorplan section. The core is the die, so the pins sit
# on the core edge and every macro can be flush with it.
export DIE_AREA  = 0 0 155.520 103.140
export CORE_AREA = 0 0 155.520 103.140
export FOOTPRINT_TCL       = $(FLOW_LEVEL_DIR)pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SHARED_DIR)/swap_scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)macros.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export MACRO_PLACE_HALO    = 1.08 0.54
export TAPCELL_TCL         = $(FLOW_SHARED_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_LEVEL_DIR)pdn.tcl
export POST_PDN_TCL        = $(FLOW_SHARED_DIR)/save_floorplan.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export PLACE_DENSITY          = 0.68
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SHARED_DIR)/save_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SHARED_DIR)/save_detail_place.tcl
