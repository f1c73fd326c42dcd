# -----------------------------------------------------------------------------
# sources.tcl : emtf_top bump feed points for the sign-off drop
# -----------------------------------------------------------------------------
# Prints the [power] sources of the sign-off configuration: points on each
# rail's M9 straps under each of its bumps, within the pad.
source flow/emtf_top/bumps.tcl
read_db $::env(EMTF_ODB)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set pad   16.0
set half  [expr {$pad / 2}]

# M9 straps of each rail as {x_low x_high y_low y_high} in um
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
}

# Three points along every own strap that lies wholly under the pad
set points [dict create VDD {} VSS {}]
foreach site [bump_sites $block $::env(EMTF_BUMP_PITCH) $pad] {
  lassign $site x y net
  foreach strap [dict get $straps $net] {
    lassign $strap x_low x_high y_low y_high
    if {$x_low < $x - $half || $x_high > $x + $half} {
      continue
    }
    foreach offset {-6.0 0.0 6.0} {
      set point_y [expr {$y + $offset}]
      if {$point_y >= $y_low && $point_y <= $y_high} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($x_low + $x_high) / 2}] $point_y]
      }
    }
  }
}

foreach net {VDD VSS} {
  puts "sources.$net = \["
  foreach point [dict get $points $net] {
    puts "  $point,"
  }
  puts "\]"
}
