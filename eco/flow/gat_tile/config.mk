# FINAL REVISION OF THE TILE
# The base tile's settings, read from the base's own file, with the
# floorplan taken from the base tile's database: outline, rows, tracks,
# pins with their shapes and order, and the macros come from its floorplan
# DEF (cut down by eco/floorplan_def.py); the base's scripts then place the
# macros and build the power grid as they did at base.
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/gat_tile/config.mk

export DIE_AREA      =
export CORE_AREA     =
export FOOTPRINT_TCL =
export FLOORPLAN_DEF = $(FINAL_FLOORPLAN_gat_tile)

# The routed ECO repairs the scan enable's buffer tree too: the final tile's
# first layout left 22 pins of it up to 21 ps over the slew limit at SS,
# where the functional SDC, holding scan_en at 0, computes no slew.
export ECO_SCAN_EN_FREE = 1
