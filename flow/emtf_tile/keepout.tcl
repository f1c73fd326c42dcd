# -----------------------------------------------------------------------------
# keepout.tcl : emtf_tile monitor keep-out in the north-east corner
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set size  [expr {round($::env(EMTF_KEEPOUT) * $dbu)}]
set x1    [expr {[$die xMax] - $size}]
set y1    [expr {[$die yMax] - $size}]
set x2    [$die xMax]
set y2    [$die yMax]

# Placement
odb::dbBlockage_create $block $x1 $y1 $x2 $y2

# Routing on M1 to M4
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows cut short of the keep-out
# Taps and end caps then stop at its edge, and no filler lands inside it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  set origin     [$row getOrigin]
  set sites      [expr {($x1 - [lindex $origin 0]) / $site_width}]
  set name       [$row getName]
  set orient     [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}
