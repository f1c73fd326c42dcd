# -----------------------------------------------------------------------------
# eco_swap.tcl : emtf_top flavour swaps on the ECO's routed database
# -----------------------------------------------------------------------------
# The ECO's route lays every wire anew, so slack moves by several ps on paths
# that the repair did not touch (run 9: +14.5 ps of setup at global route,
# -10.2 ps on the routed database). This session reads the new wires'
# parasitics and mends setup, hold and slew misses by flavour swaps alone,
# which keep every wire. The parasitics come from a session of their own,
# because extract_parasitics drops the router's patches from the database
# that this one writes (release run 5: 30,494 minimum-area markers on M2).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(EMTF_SDC)
set_propagated_clock [all_clocks]
source $::env(EMTF_MODEL_MARGINS)

set spef [file join $::env(RESULTS_DIR) 6_1_fill_swap.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

source flow/common/eco.tcl
eco_check_wires "on the routed ECO database"
set setup_margin $::env(EMTF_ECO_VT_SETUP_MARGIN)
set hold_margin  $::env(EMTF_ECO_VT_HOLD_MARGIN)
eco_vt_report "routed ECO database"
utl::info FLW 953 "eco: [sta::max_slew_violation_count] slew and\
 [sta::max_capacitance_violation_count] load misses on the routed ECO database"
if {[eco_vt_worst max] < $setup_margin || [eco_vt_worst min] < $hold_margin
    || [sta::max_slew_violation_count]} {
  set swaps [eco_vt_swap $setup_margin $hold_margin 3 5]
  if {[sta::max_slew_violation_count]} {
    incr swaps [eco_vt_slew $hold_margin 3 3]
  }
  utl::info FLW 954 "eco: $swaps flavour swaps on the routed ECO database"
  if {$swaps > 0} {
    eco_check_wires "after the swaps on the routed ECO database"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
  }
} else {
  utl::info FLW 955 "eco: the routed ECO database keeps its margins, no swap"
}
model_margin_edges "routed ECO database"
file delete $spef
