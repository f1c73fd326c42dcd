# -----------------------------------------------------------------------------
# eco.tcl : emtf_tile timing repair on the routed database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Constraints after the tree, extracted parasitics at each corner
set ::clock_tree_built 1
source $::env(EMTF_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source flow/common/eco.tcl

# Repair with the fillers out of the way
remove_fillers
set before  [eco_net_pins]
set masters [eco_inst_masters]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

eco_legalize $masters
eco_count_changed_nets $before
global_route -end_incremental
eco_write_checkpoint
