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

# The router keeps the wires of untouched nets and routes the nets without
# them. A route of the changed nets alone stopped on DRT-1231 at an untouched
# scan-enable pin beside a new cell, so the nets of the cells beside each new
# cell in its own row are routed again too. The signed-off database routed
# again unchanged also stops on DRT-1231, so the rule is no guarantee.
proc row_neighbour_nets {cells} {
  set block  [ord::get_db_block]
  set margin [expr {1 * [$block getDbUnitsPerMicron]}]
  set rows [dict create]
  foreach inst [$block getInsts] {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    foreach inst [dict get $rows [$box yMin]] {
      set other [$inst getBBox]
      if {$inst eq $cell || [$other xMax] < $x0 || [$other xMin] > $x1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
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
utl::info FLW 913 "eco: $changed nets with changed pins"
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend moved $inst
  }
}
foreach net [row_neighbour_nets $moved] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
global_route -end_incremental
utl::info FLW 911 "eco: $changed nets rerouted"

# Detailed route of the changed nets, fill and supplies
proc eco_route {} {
  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  detailed_route -output_drc $report -verbose 1
  if {[file size $report] > 0} {
    utl::error FLW 916 "eco: router markers remain ($report)"
  }
}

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

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Written as the fill stage of its own variant, which the final report takes up
set outdir [file dirname $::env(RESULTS_DIR)]/eco
file mkdir $outdir
write_db $outdir/6_1_fill.odb
write_sdc -no_timestamp $outdir/6_1_fill.sdc
