# WIRE PARASITICS BEFORE EXTRACTION
# The platform's layer values, with the clock estimated on M5, the layer the
# tree is routed on (the platform's blended clock value is about 2.7 times
# M5's resistance and overstates insertion delay).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh and have no values in the platform's
# file, which stops the final report's drop analysis (PSM-0021). These are
# the extraction rules' values for them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
