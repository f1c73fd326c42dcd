# -----------------------------------------------------------------------------
# floorplan.tcl : emtf_top die from the tile's size and the spine
# -----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tile  [[ord::get_db] findMaster emtf_tile]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set tile_width  [expr {double([$tile getWidth]) / $dbu}]
set tile_height [expr {double([$tile getHeight]) / $dbu}]

# Two rows of four tiles with channels, the spine between the rows and a
# strip at every edge for the halo ring and the port buffers
set die_width  [expr {2 * $::env(EMTF_EDGE) + 4 * $tile_width + 3 * $::env(EMTF_CHANNEL)}]
set die_height [expr {2 * $::env(EMTF_EDGE) + 2 * $tile_height + $::env(EMTF_SPINE)}]
set die_width  [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]

# Core inset by four rows for pin access
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
utl::info FLW 910 [format "tile %.3f x %.3f um, top die %s" $tile_width $tile_height $::env(DIE_AREA)]
