# -----------------------------------------------------------------------------
# macros.tcl : emtf_top tiles in two rows, SRAMs at the spine ends
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set edge    [expr {round($::env(EMTF_EDGE) * $dbu)}]
set channel [expr {round($::env(EMTF_CHANNEL) * $dbu)}]

# Placement grid of the rows
set row        [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

# Macro instances by the wrapper or tile instance that holds them
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^(u_tile_\d|u_image_\d|u_weight)\y} [$inst getName] -> owner]} {
    dict set macros $owner $inst
  }
}

# A macro's pins must land on the routing tracks, so place_macro moves each one
# from the given corner to the nearest on-track location for its orientation.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 911 [format "%-24s %-6s %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# North row: tiles 0 to 3 from the west in R0. South row: tiles 4 to 7 from
# the east in R180, so that every spine edge faces the spine and the halo
# ring closes across both ends.
set tile        [[dict get $macros u_tile_0] getMaster]
set tile_width  [$tile getWidth]
set tile_height [$tile getHeight]
set south_y     [snap [expr {[$die yMin] + $edge}] $row_height]
set north_y     [snap [expr {[$die yMax] - $edge - $tile_height}] $row_height]
set spine_low   [expr {$south_y + $tile_height}]
set spine_high  $north_y

for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {[$die xMin] + $edge + $column * ($tile_width + $channel)}] $site_width]
  put [dict get $macros u_tile_$column] $x $north_y R0
  put [dict get $macros u_tile_[expr {7 - $column}]] $x $south_y R180
}

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Image SRAMs at the west end beside the lane receivers, mirrored so that
# their pins face east to the replay logic, one channel apart.
set image      [[dict get $macros u_image_0] getMaster]
set image_y    [snap [expr {($spine_low + $spine_high - [$image getHeight]) / 2}] $row_height]
set image_step [expr {[$image getWidth] + $channel}]
for {set station 0} {$station < 4} {incr station} {
  set x [snap [expr {[$die xMin] + $edge + $station * $image_step}] $site_width]
  put [dict get $macros u_image_$station] $x $image_y MY
}

# Weight SRAM at the east end, pins facing west to the network
set weight   [dict get $macros u_weight]
set weight_x [snap [expr {[$die xMax] - $edge - [[$weight getMaster] getWidth]}] $site_width]
set weight_y [snap [expr {($spine_low + $spine_high - [[$weight getMaster] getHeight]) / 2}] $row_height]
put $weight $weight_x $weight_y R0
