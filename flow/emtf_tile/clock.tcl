# -----------------------------------------------------------------------------
# clock.tcl : emtf_tile repair after the clock tree
# -----------------------------------------------------------------------------

# Port budgets move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(EMTF_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
