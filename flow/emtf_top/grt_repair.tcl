# -----------------------------------------------------------------------------
# grt_repair.tcl : emtf_top setup repair on global-route parasitics
# -----------------------------------------------------------------------------
# Global route reads setup about 50 ps worse than placement on the network's
# accumulators, and the top's ECO costs a route of the whole die, so slew,
# setup and hold are repaired here, ahead of the guides that detailed route
# takes. In run 8 this step repaired setup and hold only, and the two worst
# slew pins at sign-off (an input port buffer and a cand_merge scan input)
# were over the limit here already. From global route to the routed
# database run 8 lost 9.4 ps of setup and 3.3 ps of hold, which the margins
# cover; hold buffers stay capped, since every one is a net to route. The
# slew and load margins are wider than the flow's 20%, since the spine's
# long copy nets left global route inside 20% and reached 354 ps and
# 92.6 fF against 320 ps and 92.2 fF once routed in run 9 (sign-off run
# top.b11).
source $::env(EMTF_MODEL_MARGINS)
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::info FLW 970 "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses before repair"

repair_design -slew_margin $::env(EMTF_GRT_SLEW_MARGIN) -cap_margin $::env(EMTF_GRT_CAP_MARGIN)
utl::info FLW 971 "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses after repair_design"
repair_timing -setup -setup_margin $::env(EMTF_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(EMTF_GRT_HOLD_MARGIN) -max_buffer_percent 1 -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
