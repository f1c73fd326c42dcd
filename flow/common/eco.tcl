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

# A master's name without its flavour (R, L or SL), which names its footprint
proc eco_footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {_ASAP7_75t} footprint
  return $footprint
}

# Legalization in which unchanged cells, flavour swaps included, are locked,
# so that only new and resized cells move
proc eco_legalize {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]
        && [eco_footprint [dict get $masters $name]] eq [eco_footprint [[$inst getMaster] getName]]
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
  set swapped 0
  dict for {name master} [eco_inst_masters] {
    if {![dict exists $masters $name]} {
      incr changed
    } elseif {[dict get $masters $name] ne $master} {
      if {[eco_footprint [dict get $masters $name]] eq [eco_footprint $master]} {
        incr swapped
      } else {
        incr changed
      }
    }
  }
  utl::info FLW 960 "eco: $changed cells new or resized, $swapped flavour swaps"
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
# Flavour swaps on the routed database
# -----------------------------------------------------------------------------
# The kit's R, L and SL flavours of a cell share one footprint and the same
# pin shapes; only the implant layer differs. A swap between flavours
# therefore leaves every wire in place, and a routed database needs no new
# route. Cells are swapped with odb's swapMaster, which keeps the nets'
# extracted parasitics; the slacks below are read after a full update.

set ::eco_vt_order {R L SL}

# Name of the flavour of a cell one step faster (+1) or slower (-1), or ""
proc eco_vt_neighbour {master step} {
  if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $::eco_vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $::eco_vt_order]} {
    return ""
  }
  set name $base[lindex $::eco_vt_order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

proc eco_vt_is_clock_cell {db_inst} {
  if {[string match ICG* [[$db_inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

# Per path: its endpoint pin and the standard cells that drive its data
# pins, each with its output pin. Everything is read before any swap or slack
# query, which would invalidate the paths. Pins are the timer's objects and
# cells odb's; both stay valid across swapMaster.
proc eco_vt_paths {kind margin} {
  set result {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $margin \
                  -group_path_count 5000 -endpoint_path_count 1] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [eco_vt_is_clock_cell $db_inst]} {
        continue
      }
      lappend cells [list $db_inst $pin]
    }
    lappend result [list [get_property $path endpoint] $cells]
  }
  return $result
}

proc eco_vt_pin_slack {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

proc eco_vt_master_of {db_inst} {
  return [[$db_inst getMaster] getName]
}

proc eco_vt_swap_cell {db_inst master} {
  if {![$db_inst swapMaster [[ord::get_db] findMaster $master]]} {
    utl::error FLW 951 "eco: swapMaster refused $master for [$db_inst getName]"
  }
}

# Worst slack of a kind, read from the paths after a full update
proc eco_vt_worst {kind} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e6
  }
  return [get_property $path slack]
}

proc eco_vt_report {label} {
  sta::delays_invalid
  utl::info FLW 948 [format "eco: %s, setup %.1f ps, hold %.1f ps" $label \
    [eco_vt_worst max] [eco_vt_worst min]]
}

# Setup: every cell on a path under the setup margin moves one flavour
# faster, unless the hold slack at its output is within the guard of the
# hold margin. Hold: on each path under the hold margin, the cells of the data
# path move one flavour slower, one at a time, in order of setup slack; a swap
# stays only if the endpoint's hold slack rose and the cell's setup slack
# keeps the guard above the setup margin. Returns the number of swaps kept.
proc eco_vt_swap {setup_margin hold_margin guard rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set done [dict create]
    foreach entry [eco_vt_paths max $setup_margin] {
      foreach cell [lindex $entry 1] {
        lassign $cell db_inst pin
        if {[dict exists $done $db_inst]} {
          continue
        }
        dict set done $db_inst 1
        set faster [eco_vt_neighbour [eco_vt_master_of $db_inst] 1]
        if {$faster eq "" || [eco_vt_pin_slack $pin min] < $hold_margin + $guard} {
          continue
        }
        eco_vt_swap_cell $db_inst $faster
        incr changed
      }
    }
    eco_vt_report "flavour round $round, $changed setup swaps"

    set kept 0
    foreach entry [eco_vt_paths min $hold_margin] {
      lassign $entry endpoint cells
      set order {}
      foreach cell $cells {
        lassign $cell db_inst pin
        lappend order [list $db_inst $pin [eco_vt_pin_slack $pin max]]
      }
      foreach cell [lsort -real -decreasing -index 2 $order] {
        lassign $cell db_inst pin
        set before [eco_vt_pin_slack $endpoint min]
        if {$before >= $hold_margin} {
          break
        }
        set master [eco_vt_master_of $db_inst]
        set slower [eco_vt_neighbour $master -1]
        if {$slower eq ""} {
          continue
        }
        eco_vt_swap_cell $db_inst $slower
        set after [eco_vt_pin_slack $endpoint min]
        set setup [eco_vt_pin_slack $pin max]
        if {$after > $before && $setup >= $setup_margin + $guard} {
          incr kept
        } else {
          eco_vt_swap_cell $db_inst $master
        }
      }
    }
    eco_vt_report "flavour round $round, $kept hold swaps"
    incr changed $kept
    incr swaps $changed
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# Pins over the slew limit, read from the timer's violator report
proc eco_vt_slew_pins {} {
  set file [file join $::env(REPORTS_DIR) eco_slew_violators.rpt]
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $stream
  return [lsort -unique $pins]
}

proc eco_vt_find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# Slew: the driver of each net with a pin over the limit moves one flavour
# faster while the hold slack at its output keeps the guard. A net driven by
# a port or a clock cell is left to the repair that follows. Returns the
# number of swaps.
proc eco_vt_slew {hold_margin guard rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    set done [dict create]
    foreach name [eco_vt_slew_pins] {
      set pin [eco_vt_find_pin $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -quiet -of_objects $driver]
        if {$inst eq ""} {
          continue
        }
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || [dict exists $done $db_inst] || [[$db_inst getMaster] isBlock]
            || [eco_vt_is_clock_cell $db_inst]} {
          continue
        }
        dict set done $db_inst 1
        set faster [eco_vt_neighbour [eco_vt_master_of $db_inst] 1]
        if {$faster eq "" || [eco_vt_pin_slack $driver min] < $hold_margin + $guard} {
          continue
        }
        eco_vt_swap_cell $db_inst $faster
        incr changed
      }
    }
    incr swaps $changed
    sta::delays_invalid
    utl::info FLW 952 "eco: slew round $round, $changed swaps, [sta::max_slew_violation_count] pins over"
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# Signal nets with two or more pins and no wire. A routed database that
# keeps its wires must have none; the stage stops otherwise.
proc eco_unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The routed database's own count is kept as a block property at the
# stage's start, and no later step may raise it.
proc eco_check_wires {label} {
  set block [ord::get_db_block]
  set names [eco_unwired_nets]
  set property [odb::dbIntProperty_find $block emtf_unwired_nets]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block emtf_unwired_nets [llength $names]
    utl::info FLW 958 "eco: [llength $names] signal nets without wires on the routed database"
    return
  }
  if {[llength $names] > [$property getValue]} {
    utl::error FLW 956 "eco: [llength $names] nets without wires $label, against\
 [$property getValue] on the routed database; first [lrange $names 0 4]"
  }
  utl::info FLW 957 "eco: [llength $names] signal nets without wires $label, as on the routed database"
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
    eco_check_wires "in the route session"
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
