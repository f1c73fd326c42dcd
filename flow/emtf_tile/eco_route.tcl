# -----------------------------------------------------------------------------
# eco_route.tcl : emtf_tile detailed route of the ECO from its guides
# -----------------------------------------------------------------------------
source flow/common/eco.tcl
eco_read_checkpoint
eco_route_from_guides

# Fill, supplies and keep-out
filler_placement $::env(FILL_CELLS)
global_connect
source flow/emtf_tile/keepout_check.tcl
check_placement

eco_write_fill
