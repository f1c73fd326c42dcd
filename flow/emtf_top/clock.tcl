# -----------------------------------------------------------------------------
# clock.tcl : emtf_top SRAM clocks onto the register tree, then repair
# -----------------------------------------------------------------------------

# Centre of a pin or an instance in database units
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets below a clock net: nets of the built tree that clock flops or
# clock gates. Gates are not crossed, because an SRAM has its own enable.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$master isSequential]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Driver location of a net
proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# A tile pin returns to its root gate. An SRAM clock pin joins the leaf net of
# its own clock whose buffer is nearest, so the SRAM is clocked with the flops
# and gates around it.
foreach entry $::held_clock_pins {
  lassign $entry iterm root
  if {[[[$iterm getInst] getMaster] getName] eq "emtf_tile"} {
    $iterm connect $root
    continue
  }
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach net [leaf_nets $root] {
    set driver [driver_centre $net]
    if {$driver eq ""} {
      continue
    }
    set distance [expr {abs([lindex $driver 0] - $pin_x) + abs([lindex $driver 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 914 "no leaf net of [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::info FLW 915 [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Tile root gates
# -----------------------------------------------------------------------------
# A tile's flops sit behind its root gate and the tile's own tree. Each root
# gate therefore moves up to the net of the core tree whose arrival is the
# gates' mean arrival less the tile's insertion delay, so that the tile's
# flops are clocked with the top's. The insertion delay is the slow view's
# max_clock_tree_path on the tile clock pin, unless EMTF_TILE_LATENCY gives it.
if {$::env(EMTF_TILE_LATENCY) ne ""} {
  set tile_latency $::env(EMTF_TILE_LATENCY)
} else {
  set view [open $::env(EMTF_TILE_VIEWS)/emtf_tile_slow.lib]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} [read $view] -> tile_latency
  close $view
  if {![info exists tile_latency]} {
    utl::error FLW 917 "no max_clock_tree_path in the tile's slow view"
  }
}

# A view of the placed tile gives its clock period here in place of a tree.
if {$tile_latency <= 0 || $tile_latency >= 831.6} {
  utl::error FLW 920 "tile insertion delay of $tile_latency ps is no tree's"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Ungated nets of the core tree, with the arrival at their driver
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Arrival of an instance's pin, found through the timer's own cells, since
# the database names carry escapes that a pattern would not match
set ::timer_cells [dict create]
foreach pattern {ICG* BUF* INV*} {
  foreach cell [get_cells -filter "ref_name =~ $pattern"] {
    dict set ::timer_cells [[sta::sta_to_db_inst $cell] getName] $cell
  }
}
proc pin_arrival {iterm} {
  set cell [dict get $::timer_cells [[$iterm getInst] getName]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq [[$iterm getMTerm] getName]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  utl::error FLW 919 "no timer pin for [[$iterm getInst] getName]"
}

set block [ord::get_db_block]
set gate_arrivals {}
set root_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^u_root_gate_\d} [$inst getName]]} {
    lappend root_gates $inst
  } else {
    lappend gate_arrivals [pin_arrival [$inst findITerm CLK]]
  }
}
set gate_median [lindex [lsort -real $gate_arrivals] [expr {[llength $gate_arrivals] / 2}]]
set target [expr {$gate_median - $tile_latency}]
utl::info FLW 918 [format "tile insertion %.1f ps, gate median %.1f ps, root gate target %.1f ps" \
  $tile_latency $gate_median $target]

set candidates {}
foreach net [tree_nets [[$block findBTerm core_clk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $::timer_cells [[$iterm getInst] getName]]} {
      lappend candidates [list $net [pin_arrival $iterm] [centre [[$iterm getInst] getBBox]]]
    }
  }
}

# Nearest net within 30 ps of the target, else the closest in arrival
foreach gate $root_gates {
  lassign [centre [$gate getBBox]] gate_x gate_y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival driver
    set distance [expr {abs([lindex $driver 0] - $gate_x) + abs([lindex $driver 1] - $gate_y)}]
    set miss [expr {abs($arrival - $target)}]
    set score [expr {$miss <= 30.0 ? $distance : 1e12 + $miss}]
    if {$best eq "" || $score < $best_score} {
      set best $candidate
      set best_score $score
      set best_distance $distance
    }
  }
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 0]
  utl::info FLW 916 [format "%s on %s at %.1f ps, %.1f um from its buffer" [$gate getName] \
    [[lindex $best 0] getName] [lindex $best 1] [expr {$best_distance / 1000.0}]]
}

# The moved pins load the upper nets, which need buffering again.
estimate_parasitics -placement
repair_clock_nets

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Port budgets move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(EMTF_SDC)

# Hold repair on the scan hops can reach the buffer ceiling (RSZ-0060, run 4
# at 12,665 buffers and -56 ps). The remaining misses are left to sign-off
# rather than stopping the stage.
estimate_parasitics -placement
if {$::env(EMTF_CTS_REPAIR)} {
  if {[catch {repair_timing_helper -max_buffer_percent 30} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 921 "repair after the tree stopped: $message"
  }
} else {
  utl::warn FLW 922 "no timing repair after the tree (EMTF_CTS_REPAIR = 0)"
}
detailed_placement
check_placement

# Supplies of the cells that repair added
global_connect
