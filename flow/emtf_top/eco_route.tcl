# -----------------------------------------------------------------------------
# eco_route.tcl : emtf_top detailed route of the ECO from its guides
# -----------------------------------------------------------------------------
source flow/common/eco.tcl
eco_read_checkpoint
eco_route_from_guides

# Fill, supplies and the grid around the image SRAMs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source flow/emtf_top/eco_grid.tcl

eco_write_fill
