# -----------------------------------------------------------------------------
# eco.tcl : ECO steps shared by the tile and the top
# -----------------------------------------------------------------------------
# The repair session ends with a checkpoint, and the route runs in a session
# of its own from that checkpoint's guides with every signal wire removed.
# Routed around the old wires, both levels stopped on DRT-1231 at pins of
# untouched nets, in a different pass each time, and a route started again in
# the same session keeps the stopped one's markers, so a retry cannot end
# clean.

# Pin positions of every signal net, to find the nets that an edit touches
proc eco_net_pins {} {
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

# Master of every cell, to find new and resized cells
proc eco_inst_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalization in which unchanged cells are locked, so that only new and
# resized cells move
proc eco_legalize {masters} {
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
  check_placement

  set changed 0
  dict for {name master} [eco_inst_masters] {
    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
      incr changed
    }
  }
  utl::info FLW 960 "eco: $changed cells new or resized"
}

# Nets whose pins were added, removed or moved. The count goes into the
# checkpoint, and with none the route session keeps the routed wires.
proc eco_count_changed_nets {before} {
  set changed 0
  dict for {name points} [eco_net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $points} {
      incr changed
    }
  }
  utl::info FLW 961 "eco: $changed nets with changed pins"
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block emtf_eco_changed_nets]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block emtf_eco_changed_nets $changed
  } else {
    $property setValue $changed
  }
  return $changed
}

proc eco_write_checkpoint {} {
  set outdir [file dirname $::env(RESULTS_DIR)]/eco
  file mkdir $outdir
  write_db $outdir/6_0_eco_placed.odb
  write_sdc -no_timestamp $outdir/6_0_eco_placed.sdc
}

# -----------------------------------------------------------------------------
# Route session
# -----------------------------------------------------------------------------
proc eco_read_checkpoint {} {
  read_db [file dirname $::env(RESULTS_DIR)]/eco/6_0_eco_placed.odb
  source $::env(FASTROUTE_TCL)
}

proc eco_route_from_guides {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block emtf_eco_changed_nets]
  if {$property eq "NULL"} {
    utl::error FLW 967 "eco: the checkpoint has no count of changed nets"
  }
  if {[$property getValue] == 0} {
    utl::info FLW 968 "eco: no net changed, the routed wires stand"
    return
  }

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
    utl::error FLW 962 "eco: [llength $unguided] nets without a route guide"
  }

  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::info FLW 963 "eco: $removed signal wires removed"

  set report $::env(REPORTS_DIR)/eco_route_drc.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set markers [drt::detailed_route_num_drvs]
  utl::info FLW 964 "eco: route ended with $markers router markers"
  if {$markers > 0} {
    utl::error FLW 965 "eco: router markers remain ($report)"
  }

  # The kit has no diode cell, and a second route in this session would keep
  # the first one's markers, so an antenna violation ends the stage.
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
  if {$antennas > 0} {
    utl::error FLW 966 "eco: $antennas antenna violations"
  }
}

# Written as the fill stage of its own variant, which the final report takes up
proc eco_write_fill {} {
  set outdir [file dirname $::env(RESULTS_DIR)]/eco
  write_db $outdir/6_1_fill.odb
  file copy -force $outdir/6_0_eco_placed.sdc $outdir/6_1_fill.sdc
}
