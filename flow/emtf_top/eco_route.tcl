# -----------------------------------------------------------------------------
# eco_route.tcl : emtf_top detailed route of the ECO from its guides
# -----------------------------------------------------------------------------
# Every signal wire is removed and the whole top is routed again from the
# global route's guides. Routed around the old wires, run 7's ECO stopped on
# DRT-1231 at untouched scan pins in three of its passes, each time after 15
# to 40 minutes, and a route started again in the same session keeps the
# stopped route's markers. The flow's own route from guides met no DRT-1231.
set outdir [file dirname $::env(RESULTS_DIR)]/eco
read_db $outdir/6_0_eco_placed.odb
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 953 "$unrouted signal wires removed"

set report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 951 "eco: $markers router markers remain ($report)"
}

# Fill, supplies and the grid around the image SRAMs
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
source flow/emtf_top/eco_grid.tcl

# Written as the fill stage of its own variant, which the final report takes up
write_db $outdir/6_1_fill.odb
file copy -force $outdir/6_0_eco_placed.sdc $outdir/6_1_fill.sdc
