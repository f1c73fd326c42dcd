# -----------------------------------------------------------------------------
# setup.tcl : emtf_top wire parasitics for estimation
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M5 and above at 19 ohm/um, so estimate clock nets from M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# of the final report; the extraction rules' values are used here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
