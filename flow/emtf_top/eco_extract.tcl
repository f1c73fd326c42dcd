# -----------------------------------------------------------------------------
# eco_extract.tcl : emtf_top parasitics of the ECO's routed database
# -----------------------------------------------------------------------------
# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session that writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(RESULTS_DIR) 6_1_fill_swap.spef]
