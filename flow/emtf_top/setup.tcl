# -----------------------------------------------------------------------------
# setup.tcl : emtf_top wire parasitics for estimation
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tree is routed
# on M5 and above at 19 ohm/um, so estimate clock nets from M5.
set_wire_rc -clock -layer M5
