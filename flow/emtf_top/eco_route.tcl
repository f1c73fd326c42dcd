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
if {[odb::dbBoolProperty_find [ord::get_db_block] emtf_grid_reinforced] eq "NULL"} {
  source flow/emtf_top/grid.tcl
}

eco_write_fill
