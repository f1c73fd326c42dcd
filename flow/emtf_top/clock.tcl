# -----------------------------------------------------------------------------
# clock.tcl : emtf_top SRAM clocks onto the register tree, then repair
# -----------------------------------------------------------------------------

# Centre of a pin or an instance in database units
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets below a clock net: nets of the built tree that clock flops
# directly. Clock gates are not crossed, because an SRAM has its own enable.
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
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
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
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each SRAM clock pin joins the leaf net of its own clock whose buffer is
# nearest, so the SRAM is clocked with the flops around it.
foreach entry $::sram_clock_pins {
  lassign $entry iterm root
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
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
# Repair
# -----------------------------------------------------------------------------
# Port budgets move to the mean clock arrival once the tree is built.
set ::clock_tree_built 1
source $::env(EMTF_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
