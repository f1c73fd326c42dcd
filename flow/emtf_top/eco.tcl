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
  if {![string match emtf_clock_delay_* [$inst getName]]} {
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

report_state "after clock edits"

# -----------------------------------------------------------------------------
# Slew, load and timing repair
# -----------------------------------------------------------------------------
# Only a database that misses after the flavour swaps is repaired, because
# any changed net costs a route of the whole top.
set misses [eco_misses]
if {$misses || $moved_sinks} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  report_state "after repair_design"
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
