# -----------------------------------------------------------------------------
# floorplan.tcl : emtf_tile die sized from its scan cell area
# -----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# Cell area after the scan swap
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core from utilization and aspect, plus the keep-out, which takes no cells
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set keepout     $::env(EMTF_KEEPOUT)
set core_area   [expr {$cell_area * 100.0 / $::env(EMTF_UTILIZATION) + $keepout * $keepout}]
set core_height [expr {sqrt($core_area / $::env(EMTF_ASPECT))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Die with a margin of four rows for pin access
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::info FLW 903 [format "tile cells %.1f um2, core %.3f x %.3f um, die %s" \
  $cell_area $core_width $core_height $::env(DIE_AREA)]
