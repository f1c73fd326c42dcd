# -----------------------------------------------------------------------------
# eco.tcl : emtf_top clock, slew and timing repair on the routed database
# -----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Constraints after the tree, extracted parasitics at each corner
set ::clock_tree_built 1
source $::env(EMTF_SDC)
set_propagated_clock [all_clocks]
source $::env(EMTF_MODEL_MARGINS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
  utl::info FLW 940 "eco $label: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
 hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
 setup TNS [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] ps"
}
report_state start

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

source flow/common/eco.tcl

# -----------------------------------------------------------------------------
# Flavour swaps
# -----------------------------------------------------------------------------
# Flavour swaps come first, since they keep every wire: on run 8's routed
# database they took setup from -10.2 to +5.2 ps and hold from -2.8 to
# +4.0 ps with 110 swaps. They run before the incremental global route
# starts, because that route removes the wires of every net whose cell
# changed master: in run 10 a first version swapped inside it and left 60
# nets without wires (sign-off run top.e12). Buffering and sizing follow
# only for what the swaps leave.
# The fanout count is left out, since it crashes OpenSTA on this database.
proc eco_misses {} {
  sta::delays_invalid
  return [expr {[eco_vt_worst max] < 0 || [eco_vt_worst min] < 0
                || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
}
eco_check_wires "on the routed database"
if {[eco_misses]} {
  set swaps [eco_vt_swap $::env(EMTF_ECO_VT_SETUP_MARGIN) $::env(EMTF_ECO_VT_HOLD_MARGIN) 3 5]
  if {[sta::max_slew_violation_count]} {
    incr swaps [eco_vt_slew $::env(EMTF_ECO_VT_HOLD_MARGIN) 3 3]
  }
  utl::info FLW 944 "eco: $swaps flavour swaps"
  report_state "after flavour swaps"
}
eco_check_wires "after flavour swaps"

remove_fillers
set before  [eco_net_pins]
set masters [eco_inst_masters]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Clock sinks far from their delay buffer
# -----------------------------------------------------------------------------
# The clock stage hangs each ungated leaf group on a delay buffer of its own.
# In run 7 one such BUFx2 also drove a reset synchronizer 148 um from the
# group's other seven flops, and its eight pins reached 173 ps of slew at TT.
# A sink that far from every other sink of its delay net moves to the nearest
# leaf net of the same clock.
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(core_clk|link_clk)$} [$inst getName] -> clock]} {
    set output [$inst findITerm Y]
    dict lappend leaf_nets $clock [list [$output getNet] [centre [$inst getBBox]]]
  }
}

proc clock_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set name [[$source getInst] getName]
    if {[regexp {^clkbuf_leaf_\d+_(core_clk|link_clk)$} $name -> clock]} {
      return $clock
    }
    set net [[[$source getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set far_limit [expr {40 * $dbu}]
set moved_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)emtf_clock_delay_\d+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [centre [[$iterm getInst] getBBox]]]
    }
  }
  if {[llength $sinks] < 3} {
    continue
  }
  foreach sink $sinks {
    lassign $sink iterm place
    lassign $place sink_x sink_y
    set nearest ""
    foreach other $sinks {
      lassign $other other_iterm other_place
      if {$other_iterm eq $iterm} {
        continue
      }
      set distance [expr {abs([lindex $other_place 0] - $sink_x) + abs([lindex $other_place 1] - $sink_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest <= $far_limit} {
      continue
    }
    set clock [clock_of $net]
    if {$clock eq ""} {
      utl::error FLW 941 "no clock found above [$net getName]"
    }
    set best ""
    foreach candidate [dict get $leaf_nets $clock] {
      lassign $candidate leaf leaf_place
      set distance [expr {abs([lindex $leaf_place 0] - $sink_x) + abs([lindex $leaf_place 1] - $sink_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    utl::info FLW 942 [format "%s/%s moves from %s to %s, %.1f um from the next sink" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$best getName] \
      [expr {$nearest / double($dbu)}]]
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
  }
}
utl::info FLW 943 "$moved_sinks far clock sinks moved"

# -----------------------------------------------------------------------------
# Port registers behind late gates
# -----------------------------------------------------------------------------
# The clock stage aims each gate's flops at the median of the gated flops,
# within 45 ps, and sign-off holds the registers on port paths within 5% of
# the period of their mean. Scan chains can end on gated flops, and in
# release run 5 the first flop of one chain sat behind an overloaded delay
# buffer and was clocked 57 ps after the core clock's port registers (41.6 ps
# allowed). A gate whose port register is late by more than 3% of the period
# moves to a tree net within 40 um whose driver arrives that much earlier.
# Only flops that a port reaches through buffers alone are counted.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The database names carry escapes that a pattern would not match, so cells
# are looked up through the timer's own list.
set timer_cells [dict create]
foreach cell [get_cells *] {
  dict set timer_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

proc timer_pin {iterm} {
  set name [[$iterm getInst] getName]
  if {![dict exists $::timer_cells $name]} {
    return ""
  }
  set pin_name [[$iterm getMTerm] getName]
  foreach pin [get_pins -of_objects [dict get $::timer_cells $name]] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return $pin
    }
  }
  return ""
}

proc arrival {iterm} {
  set pin [timer_pin $iterm]
  if {$pin eq ""} {
    utl::error FLW 974 "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 974 "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
  return [$inst findITerm CLK]
}

# Clock port above a clock pin, through buffers, inverters and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set above [$source getInst]
    set input [expr {[string match ICG* [[$above getMaster] getName]] ? "CLK" : "A"}]
    if {![regexp {^(BUF|HB|INV|ICG)} [[$above getMaster] getName]]} {
      return ""
    }
    set net [[$above findITerm $input] getNet]
  }
  return ""
}

proc port_flops {} {
  set flops [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] ne "SIGNAL"
        || [$term getName] in {core_clk link_clk core_rst_n link_rst_n}} {
      continue
    }
    if {[$term getIoType] eq "INPUT"} {
      set nets [list $net]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[is_buffer $inst]} {
            lappend nets [[$inst findITerm Y] getNet]
          } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] in {D SI}} {
            dict set flops [$inst getName] $inst
          }
        }
      }
    } else {
      for {set depth 0} {$depth < 20} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
          break
        }
        set inst [$source getInst]
        if {[is_buffer $inst]} {
          set net [[$inst findITerm A] getNet]
          continue
        }
        if {[is_flop $inst]} {
          dict set flops [$inst getName] $inst
        }
        break
      }
    }
  }
  return [dict values $flops]
}

# Clock gate above a flop, through the buffers of its branch
proc gate_of {inst} {
  set net [[clock_pin $inst] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set above [$source getInst]
    if {[string match ICG* [[$above getMaster] getName]]} {
      return $above
    }
    if {![is_buffer $above]} {
      return ""
    }
    set net [[$above findITerm A] getNet]
  }
  return ""
}

# Nets of the ungated tree below a clock port, through buffers alone
proc buffer_tree_nets {clock} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set gate_reach [expr {40 * $dbu}]
set moved_gates 0
foreach clock {core_clk link_clk} {
  set limit [expr {0.03 * [get_property [get_clocks $clock] period]}]
  set candidates {}
  foreach net [lrange [buffer_tree_nets $clock] 1 end] {
    set source [driver $net]
    lappend candidates [list $net [arrival $source] [centre [[$source getInst] getBBox]]]
  }
  for {set round 1} {$round <= 2} {incr round} {
    sta::delays_invalid
    set flops {}
    foreach inst [port_flops] {
      if {[clock_root [clock_pin $inst]] eq $clock} {
        lappend flops [list $inst [arrival [clock_pin $inst]]]
      }
    }
    if {![llength $flops]} {
      break
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap f $flops {lindex $f 1}]] / double([llength $flops])}]
    utl::info FLW 975 [format "%s round %d: %d port registers, mean arrival %.1f ps, latest %.1f ps" \
      $clock $round [llength $flops] $mean [tcl::mathfunc::max {*}[lmap f $flops {lindex $f 1}]]]
    set moved 0
    set done {}
    foreach flop [lsort -real -decreasing -index 1 $flops] {
      lassign $flop inst time
      set excess [expr {$time - $mean}]
      if {$excess <= $limit} {
        break
      }
      set gate [gate_of $inst]
      if {$gate eq "" || [lsearch $done [$gate getName]] >= 0} {
        utl::warn FLW 976 [format "%s is %.1f ps late and has no gate to move" [$inst getName] $excess]
        continue
      }
      lappend done [$gate getName]
      set gate_pin [$gate findITerm CLK]
      set wanted [expr {[arrival $gate_pin] - $excess}]
      lassign [centre [$gate getBBox]] gate_x gate_y
      set best ""
      foreach candidate $candidates {
        lassign $candidate net net_time place
        if {$net eq [$gate_pin getNet]} {
          continue
        }
        set distance [expr {abs([lindex $place 0] - $gate_x) + abs([lindex $place 1] - $gate_y)}]
        if {$distance > $gate_reach} {
          continue
        }
        set miss [expr {abs($net_time - $wanted)}]
        set score [expr {$miss <= 10.0 ? $distance : 1e12 + $miss}]
        if {$best eq "" || $score < $best_score} {
          set best $candidate
          set best_score $score
          set best_miss $miss
        }
      }
      if {$best eq "" || $best_miss > $excess / 2.0} {
        utl::warn FLW 976 [format "%s is %.1f ps late, and no net within reach halves it" [$inst getName] $excess]
        continue
      }
      utl::info FLW 977 [format "%s moves from %s to %s for %s, %.1f ps late" \
        [$gate getName] [[$gate_pin getNet] getName] [[lindex $best 0] getName] [$inst getName] $excess]
      $gate_pin disconnect
      $gate_pin connect [lindex $best 0]
      incr moved
    }
    incr moved_gates $moved
    if {$moved == 0} {
      break
    }
  }
}
utl::info FLW 978 "$moved_gates gates of port registers moved"

report_state "after clock edits"

# -----------------------------------------------------------------------------
# Slew, load and timing repair
# -----------------------------------------------------------------------------
# Only a database that misses after the flavour swaps is repaired, because
# any changed net costs a route of the whole top.
set misses [eco_misses]
if {$misses || $moved_sinks || $moved_gates} {
  set before_design [eco_inst_masters]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_state "after repair_design"

  # The session judges new nets on the global route's estimate. In release
  # run 5 the one buffer that repair_design added, a BUFx2 into a BUFx12f,
  # reached 331 ps of slew at SS once routed (320 ps allowed), so the buffers
  # it adds are at least BUFx4f.
  set upsized 0
  foreach inst [$block getInsts] {
    if {[dict exists $before_design [$inst getName]]} {
      continue
    }
    if {[regexp {^BUFx(2|3|4)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      eco_vt_swap_cell $inst BUFx4f_ASAP7_75t_$flavour
      incr upsized
    }
  }
  utl::info FLW 979 "eco: $upsized buffers of repair_design raised to BUFx4f"
  report_state "after the buffers are raised"
  # Rebuffering builds each net's tree from the incremental global route,
  # which on run emtf_top_14 reached 2 of a net's 4 sinks and stopped the
  # repair (RSZ-0074). Sizing and swaps then carry on without buffering.
  if {[catch {repair_timing -setup -setup_margin $::env(EMTF_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose} message options]} {
    if {![string match *RSZ-0074* $message]} {
      return -options $options $message
    }
    report_state "after setup repair stopped ($message)"
    utl::warn FLW 949 "eco: setup repair stopped on $message, repeated without buffering"
    repair_timing -setup -setup_margin $::env(EMTF_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_buffering -verbose
  }
  report_state "after setup repair"
  repair_timing -hold -hold_margin $::env(EMTF_ECO_HOLD_MARGIN) -verbose
  report_state "after hold repair"
} else {
  utl::info FLW 947 "eco: no timing, slew or load miss, no repair"
}
model_margin_edges eco

# -----------------------------------------------------------------------------
# Legalization and checkpoint
# -----------------------------------------------------------------------------
eco_legalize $masters
eco_count_changed_nets $before
global_route -end_incremental
eco_write_checkpoint
