# -----------------------------------------------------------------------------
# grt_repair.tcl : emtf_top setup repair on global-route parasitics
# -----------------------------------------------------------------------------
# Global route reads setup about 50 ps worse than placement on the network's
# accumulators, and the top's ECO costs a route of the whole die, so slew,
# setup and hold are repaired here, ahead of the guides that detailed route
# takes. In run 8 this step repaired setup and hold only, and the two worst
# slew pins at sign-off (an input port buffer and a cand_merge scan input)
# were over the limit here already. From global route to the routed
# database run 8 lost 9.4 ps of setup and 3.3 ps of hold, which the margins
# cover; hold buffers stay capped, since every one is a net to route. The
# slew and load margins are wider than the flow's 20%, since the spine's
# long copy nets left global route inside 20% and reached 354 ps and
# 92.6 fF against 320 ps and 92.2 fF once routed in run 9 (sign-off run
# top.b11).
source $::env(EMTF_MODEL_MARGINS)
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
utl::info FLW 970 "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses before repair"

# -----------------------------------------------------------------------------
# Long nets into the tiles
# -----------------------------------------------------------------------------
# The tile's timing model limits its input transitions to 150 ps, and the
# margins at the model hold only within that limit. In run 11 the tile inputs
# driven from 90 to 125 um away read up to 92 ps more transition once routed
# and extracted than global route estimated here (u_tile_4/halo_lo_in[45]:
# 73.7 ps estimated, 165.7 ps routed): in the extracted parasitics of that net
# the 25 fF of coupling to the two neighbouring halo wires sits at the far
# end of one 2.3 kohm segment. The 40% slew margin below did not see them,
# so such an input gets a buffer of its own beside the pin, and the long
# wire ends at a cell input, whose limit is 320 ps.
proc tile_input_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(EMTF_TILE_INPUT_REACH) * $dbu}]
  set offset [expr {$::env(EMTF_TILE_INPUT_OFFSET) * $dbu}]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "emtf_tile"} {
      continue
    }
    set timer_pins [dict create]
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      dict set timer_pins [get_property $pin lib_pin_name] $pin
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || $name eq "core_clk"} {
        continue
      }
      set source ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set source $other
        }
      }
      if {$source eq "" || [[[$source getInst] getMaster] getName] eq "emtf_tile"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lassign [$source getAvgXY] source_found source_x source_y
      if {!$found || !$source_found} {
        utl::error FLW 973 "no pin place for [$inst getName]/$name or its driver"
      }
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$distance <= $reach} {
        continue
      }
      set step [expr {double($offset) / $distance}]
      set location [list [expr {($x + $step * ($source_x - $x)) / $dbu}] \
                         [expr {($y + $step * ($source_y - $y)) / $dbu}]]
      incr added
      insert_buffer -buffer_cell $::env(EMTF_TILE_INPUT_BUFFER) -load_pins [list [dict get $timer_pins $name]] \
        -location $location -buffer_name emtf_tile_input_ -net_name emtf_tile_input_net_
    }
  }
  return $added
}
utl::info FLW 972 "grt: [tile_input_buffers] tile inputs buffered beside the pin"
estimate_parasitics -global_routing

repair_design -slew_margin $::env(EMTF_GRT_SLEW_MARGIN) -cap_margin $::env(EMTF_GRT_CAP_MARGIN)
utl::info FLW 971 "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses after repair_design"
repair_timing -setup -setup_margin $::env(EMTF_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(EMTF_GRT_HOLD_MARGIN) -max_buffer_percent 1 -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
model_margin_edges grt
