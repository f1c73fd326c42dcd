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

# Pin positions of every signal net, to find the nets that an edit touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    dict set pins [$net getName] [lsort $points]
  }
  return $pins
}

# Master of every placed cell, to find new and resized cells
proc inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Repair with the fillers out of the way
remove_fillers
set before [net_pins]
set masters [inst_masters]
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Only new and resized cells move in legalization.
proc legalize_new {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

set locked [legalize_new $masters]
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr free
  }
}
utl::info FLW 912 "eco: [expr {$free - $locked}] cells new or resized"
set after [net_pins]

# Nets whose pins were added, removed or moved lose their wires
set changed 0
dict for {name points} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $points} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
global_route -end_incremental
utl::info FLW 913 "eco: $changed nets with changed pins rerouted"

# Detailed route of the changed nets, fill and supplies
# The router can stop on DRT-1231 at a pin that keeps its net's old wire, also
# on an untouched net. That net loses its wire and the route starts again,
# at most five times. A route started again in the same session keeps the
# markers of the stopped one and never reaches zero, so a stop after the
# first markers were counted ends the stage instead.
proc eco_route {} {
  set block  [ord::get_db_block]
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set markers [drt::detailed_route_num_drvs]
      utl::info FLW 917 "eco: route $attempt ended with $markers router markers"
      if {$markers > 0} {
        utl::error FLW 916 "eco: router markers remain ($report)"
      }
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 918 "eco: DRT-1231 names $pin, which is on no net"
    }
    set net [$iterm getNet]
    if {[regexp {Number of violations = |with [1-9][0-9]* violations} $log]} {
      utl::error FLW 920 "eco: DRT-1231 at $pin after the route had counted markers; route again in a new session with net [$net getName] unrouted"
    }
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 919 "eco: DRT-1231 again on $pin, whose net [$net getName] has no wire"
    }
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 914 "eco: route $attempt stopped on DRT-1231 at $pin, net [$net getName] routed again"
  }
  utl::error FLW 915 "eco: route still stops on DRT-1231 after [expr {$attempt - 1}] attempts"
}

# The router's first pass holds about 9 GB on this tile, so the timing data
# is dropped before it to keep the stage within 12 GB. Constraints are read
# again for the SDC that the final report takes up.
sta::clear_sta
if {$changed} {
  eco_route
  if {[check_antennas] > 0} {
    repair_antennas
    legalize_new $masters
    eco_route
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
source flow/emtf_tile/keepout_check.tcl
check_placement
source $::env(EMTF_SDC)
set_propagated_clock [all_clocks]

# Written as the fill stage of its own variant, which the final report takes up
set outdir [file dirname $::env(RESULTS_DIR)]/eco
file mkdir $outdir
write_db $outdir/6_1_fill.odb
write_sdc -no_timestamp $outdir/6_1_fill.sdc
