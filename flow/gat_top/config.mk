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
# Three tiles a row either side of a 64.8 um spine, 10.368 um channels
# (layout.tcl), derived in the specification's floorplan section.
export DIE_AREA  = 0 0 487.296 271.080
export CORE_AREA = 0 0 487.296 271.080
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

# SCAN STITCHING
# Chains 0 to 3 run through the six tiles in the netlist, with a lockup
# latch in front of each tile's input, and are only checked. Chains 4 to 6
# hold the top's own flops, two on the core clock and one on the fabric
# clock.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SHARED_DIR)/stitch_scan.tcl
export SCAN_CHAINS = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] \
                     clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3] \
                     clk:scan_in[4]:scan_out[4] clk:scan_in[5]:scan_out[5] \
                     hclk:scan_in[6]:scan_out[6]
export SCAN_LOCKUP = DLLx1_ASAP7_75t_R:clk

# CORNERS
# Repair sees the slow and the fast corner at once, each with the tile's
# view of that corner; the register files have one typical view.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TILE_VIEWS)/gat_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(TILE_VIEWS)/gat_tile_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_SHARED_DIR)/set_rc.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# CLOCK TREE
# The tiles are sinks with their own insertion delay, which their timing
# views give (max_clock_tree_path), so the tree reaches a tile's clock pin
# that much ahead of the top's registers. Timing repair runs after the SDC
# is read again with the tree built (cts_post.tcl).
export PRE_CTS_TCL            = $(FLOW_SHARED_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SHARED_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAMONE_SDC             = $(abspath $(FLOW_LEVEL_DIR)../../constraints/gat_top_func.sdc)
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export SRAM_MASTERS           = fakeregfile_*

# ROUTING AND GDS
# The tiles' GDS is merged into the top's.
export ADDITIONAL_GDS       = $(TILE_VIEWS)/6_final.gds
export SKIP_REPORT_METRICS  = 1

# TILE CLOCK PINS
# Buffers in front of each tile's clock pin bring the tile's mean register
# arrival to the top registers' mean (cts_post.tcl), from the mean insertion
# delay that the tile's views record.
export BLOCK_INSERTION = gat_tile clk $(abspath $(TILE_VIEWS))/gat_tile_insertion_slow.txt
