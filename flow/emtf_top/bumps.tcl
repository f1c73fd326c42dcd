# -----------------------------------------------------------------------------
# bumps.tcl : emtf_top supply bump array over the whole die
# -----------------------------------------------------------------------------
# Bumps sit on a square pitch centred on the die, VDD and VSS alternating in
# both directions, each with a pad of the given width inside the die.

# First bump centre along one die side, in um
proc bump_start {length pitch pad} {
  return [expr {($length - $pitch * floor(($length - $pad) / $pitch)) / 2.0}]
}

# Bumps as {x y net}, in um
proc bump_sites {block pitch pad} {
  set dbu    [expr {double([$block getDbUnitsPerMicron])}]
  set width  [expr {[[$block getDieArea] dx] / $dbu}]
  set height [expr {[[$block getDieArea] dy] / $dbu}]
  set sites {}
  set column 0
  for {set x [bump_start $width $pitch $pad]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    set row 0
    for {set y [bump_start $height $pitch $pad]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      lappend sites [list $x $y [expr {($column + $row) % 2 ? "VSS" : "VDD"}]]
      incr row
    }
    incr column
  }
  return $sites
}
