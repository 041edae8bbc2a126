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

# CORNERS
# Repair sees the slow and the fast corner at once; the register files have
# one typical view, which serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_SHARED_DIR)/set_rc.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# CLOCK TREE
# The SRAM clock pins are taken off the tree and hung on its register
# leaves after it (cts_pre.tcl, cts_post.tcl). Timing repair runs in the
# post hook, after the SDC is read again with the tree built, so that the
# port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL            = $(FLOW_SHARED_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SHARED_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAMONE_SDC             = $(abspath $(FLOW_LEVEL_DIR)../../constraints/gat_tile_func.sdc)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SRAM_MASTERS           = fakeregfile_*

# ROUTING
export SKIP_REPORT_METRICS = 1

# SCAN STITCHING
# One clock, four chains, stitched by location once the cells are placed.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SHARED_DIR)/stitch_scan.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] \
                     clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3]
