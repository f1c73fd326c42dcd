# -----------------------------------------------------------------------------
# grt_repair.tcl : emtf_top setup repair on global-route parasitics
# -----------------------------------------------------------------------------
# Global route reads setup about 50 ps worse than placement on the network's
# accumulators, and the top's ECO costs a route of the whole die, so setup is
# repaired here, ahead of the guides that detailed route takes. Hold was met
# after the tree and is only held, not given a margin, to keep buffers few.
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(EMTF_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
