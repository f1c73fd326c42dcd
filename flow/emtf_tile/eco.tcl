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
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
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
check_placement

set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    incr free
  }
}
utl::info FLW 912 "eco: [expr {$free - [llength $locked]}] cells new or resized"

# Nets whose pins were added, removed or moved
set changed 0
dict for {name points} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $points} {
    incr changed
  }
}
utl::info FLW 913 "eco: $changed nets with changed pins"
global_route -end_incremental

# Checkpoint for the route
# The route runs in a session of its own, from these guides with every signal
# wire removed. Routed around the old wires, it stopped on DRT-1231 at pins of
# untouched nets, in a different pass each time, and a route started again in
# the same session keeps the stopped one's markers, so a retry here cannot end
# clean.
set outdir [file dirname $::env(RESULTS_DIR)]/eco
file mkdir $outdir
write_db $outdir/6_0_eco_placed.odb
write_sdc -no_timestamp $outdir/6_0_eco_placed.sdc
