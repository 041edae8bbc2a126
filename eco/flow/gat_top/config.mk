# FINAL REVISION OF THE TOP
# The base top's settings, read from the base's own file, with the
# floorplan taken from the base top's database: outline, rows, tracks and
# pins come from its floorplan DEF, the tiles stand where the base's script
# puts them, and the tiles' views are the final tile's.
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/gat_top/config.mk

export DIE_AREA      =
export CORE_AREA     =
export FOOTPRINT_TCL =
export FLOORPLAN_DEF = $(FINAL_FLOORPLAN_gat_top)

# The routed ECO repairs the scan enable's buffer tree too: the final tile's
# first layout left 22 pins of it up to 21 ps over the slew limit at SS,
# where the functional SDC, holding scan_en at 0, computes no slew.
export ECO_SCAN_EN_FREE = 1

# Input ports whose buffer repair folded into logic get one again.
export ECO_PORT_BUFFERS = 1
