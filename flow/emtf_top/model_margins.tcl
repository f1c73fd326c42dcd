# -----------------------------------------------------------------------------
# model_margins.tcl : emtf_top repair margins at the tiles' timing model
# -----------------------------------------------------------------------------
# The top's flow and sign-off time each tile by its Liberty model. In release
# run 1 the model gave the earliest cand_ clock-to-output 24.8 ps later than
# the tile's layout at SS, and the flat timing of both levels read hold on
# cand_ paths into the top's candidate registers at -9.6 ps (SS) and -7.5 ps
# (FF), and setup at the tiles' pin-gate enables at -18.0 ps, where the
# model read both with positive slack. The setup miss came from the slow
# edge (164 ps) at the tile's pin, which the model's arcs, taken at a 0 ps
# edge, leave out; the model now limits its input transition to 150 ps, and
# its earliest clock-to-output arcs follow the layout's earliest paths
# (flow/emtf_tile/views.tcl). Repair at the top works to extra margin at
# those checks:
#   - setup uncertainty at each tile's core_clk pin, which the model's setup
#     checks use, is the clock's own plus EMTF_MODEL_SETUP_MARGIN;
#   - hold uncertainty at the clock pin of every register that a tile's cand_
#     outputs reach is the clock's own plus EMTF_MODEL_HOLD_MARGIN;
#   - hold uncertainty at each tile's core_clk pin, which the model's hold
#     checks at the tile's inputs use, is the clock's own plus
#     EMTF_MODEL_INPUT_HOLD_MARGIN.
# A pin's uncertainty replaces the clock's for both checks, so the setup
# margin alone left the model's input hold checks with none: on run
# emtf_top_13's final database at FF, u_tile_7/hit_col[9] read +16.2 ps of
# hold in the flow and -5.8 ps in the flat timing of both levels, 8 ps for
# the missing uncertainty and 14 ps for the derates on the tile's own clock
# and input paths (about 5% of 192 ps and 66 ps at FF), which the model's arcs
# leave out. The clock's own uncertainty is read from the clock
# constraints. These margins are the implementation's only: the sign-off
# configuration and the own flat timing check read the constraints without
# them. Sourced by the clock, global-route and ECO stages after the flow
# constraints.

proc model_margin_clock_uncertainty {kind} {
  set path constraints/emtf_top/clocks.sdc
  set file [open $path]
  set text [read $file]
  close $file
  set pattern "set_clock_uncertainty\\s+-$kind\\s+(\\S+)\\s+\\\[get_clocks core_clk\\\]"
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 980 "model margins: no $kind uncertainty of core_clk in $path"
  }
  return $value
}

set model_setup [expr {[model_margin_clock_uncertainty setup] + $::env(EMTF_MODEL_SETUP_MARGIN)}]
set model_hold  [expr {[model_margin_clock_uncertainty hold]  + $::env(EMTF_MODEL_HOLD_MARGIN)}]
set model_input_hold [expr {[model_margin_clock_uncertainty hold] + $::env(EMTF_MODEL_INPUT_HOLD_MARGIN)}]

set model_tiles [get_cells -quiet -filter "ref_name == emtf_tile" *]
if {[llength $model_tiles] != 8} {
  utl::error FLW 981 "model margins: [llength $model_tiles] tile instances, 8 expected"
}

# Setup at the tiles' input checks
set model_clock_pins {}
foreach tile $model_tiles {
  set pin [get_pins -quiet [get_full_name $tile]/core_clk]
  if {[llength $pin] != 1} {
    utl::error FLW 982 "model margins: no core_clk pin on [get_full_name $tile]"
  }
  lappend model_clock_pins $pin
}
set_clock_uncertainty -setup $model_setup $model_clock_pins

# Hold at the tiles' input checks
set_clock_uncertainty -hold $model_input_hold $model_clock_pins

# Hold at the registers that capture cand_: the candidate registers of the
# spine beside each tile (g_cand[t].data_q and valid_q in the RTL; synthesis
# keeps 46 of the 49 data bits). Each tile must have its valid register and
# data registers among them.
set model_capture {}
set model_found [dict create]
foreach pin [all_registers -clock_pins] {
  if {[regexp {^g_cand\\?\[([0-9]+)\\?\]\.(data_q|valid_q)} [get_full_name $pin] -> tile kind]} {
    lappend model_capture $pin
    dict incr model_found "$tile $kind"
  }
}
for {set tile 0} {$tile < 8} {incr tile} {
  foreach kind {data_q valid_q} {
    if {![dict exists $model_found "$tile $kind"]} {
      utl::error FLW 984 "model margins: no $kind register of g_cand\[$tile\] among the register clock pins"
    }
  }
}
set_clock_uncertainty -hold $model_hold $model_capture
utl::info FLW 985 [format "model margins: setup uncertainty %s ps and hold uncertainty %s ps at %d tile clock pins,\
 hold uncertainty %s ps at %d cand_ capture registers" \
  $model_setup $model_input_hold [llength $model_clock_pins] $model_hold [llength $model_capture]]

# Tile inputs whose edge would cost more setup than their slack and the
# margin allow, at about 0.385 ps per ps of edge (release run 1: 63 ps behind
# a 164 ps edge at u_tile_2/hit_valid[2]). Called after repair; a count above
# zero is a warning, since the flat timing check decides.
proc model_margin_edges {stage} {
  set count 0
  set worst ""
  foreach pin [get_pins -filter "direction == input" u_tile_*/*] {
    set name [get_full_name $pin]
    if {[string match */core_clk $name]} {
      continue
    }
    set edge 0.0
    foreach value [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
      if {![string is double -strict $value]} {
        utl::error FLW 987 "model margins: no transition at $name"
      }
      set edge [expr {max($edge, $value)}]
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set left [expr {$slack + $::env(EMTF_MODEL_SETUP_MARGIN) - 0.385 * $edge}]
    if {$worst eq "" || $left < [lindex $worst 0]} {
      set worst [list $left $name $edge $slack]
    }
    if {$left < 0} {
      incr count
    }
  }
  if {$worst eq ""} {
    utl::error FLW 988 "model margins: no tile input with a slack"
  }
  lassign $worst left name edge slack
  set text [format "%s: %d tile inputs with an edge that costs more than slack and margin; least left %.1f ps at %s (edge %.1f ps, slack %.1f ps)" \
    $stage $count $left $name $edge $slack]
  if {$count} {
    utl::warn FLW 986 $text
  } else {
    utl::info FLW 986 $text
  }
}
