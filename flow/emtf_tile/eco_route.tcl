# -----------------------------------------------------------------------------
# eco_route.tcl : emtf_tile detailed route of the ECO from its guides
# -----------------------------------------------------------------------------
set outdir [file dirname $::env(RESULTS_DIR)]/eco
read_db $outdir/6_0_eco_placed.odb
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# Guides of every net with two or more pins
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
foreach name [lrange $unguided 0 9] {
  puts "no guide: $name"
}
if {[llength $unguided]} {
  utl::error FLW 921 "eco: [llength $unguided] nets without a route guide"
}

# Every signal wire is removed, so the router starts from the guides alone
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
utl::info FLW 922 "eco: $removed signal wires removed"

# Detailed route
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::info FLW 917 "eco: route ended with $markers router markers"
if {$markers > 0} {
  utl::error FLW 916 "eco: router markers remain ($report)"
}

# The kit has no diode cell, and a second route in this session would keep
# the first one's markers, so an antenna violation ends the stage.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
if {$antennas > 0} {
  utl::error FLW 923 "eco: $antennas antenna violations"
}

# Fill, supplies and keep-out
filler_placement $::env(FILL_CELLS)
global_connect
source flow/emtf_tile/keepout_check.tcl
check_placement

# Written as the fill stage of its own variant, which the final report takes up
write_db $outdir/6_1_fill.odb
file copy -force $outdir/6_0_eco_placed.sdc $outdir/6_1_fill.sdc
