# -----------------------------------------------------------------------------
# grid.tcl : emtf_top supply reinforcement around the image SRAMs
# -----------------------------------------------------------------------------
# Sourced on the routed database ahead of fill. Only M8 and M9 are widened,
# and M7 straps go where no signal wire lies within spacing, so no signal
# wire is touched. The ECO's route runs it again only on a database that has
# not had it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# -----------------------------------------------------------------------------
# Region
# -----------------------------------------------------------------------------
# The image SRAMs and one bump pitch around them, which reaches the nearest
# bumps of both rails.
set sram_x_low  {}
set sram_x_high {}
set sram_y_low  {}
set sram_y_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  lappend sram_x_low  [$box xMin]
  lappend sram_x_high [$box xMax]
  lappend sram_y_low  [$box yMin]
  lappend sram_y_high [$box yMax]
}
if {[llength $sram_x_low] == 0} {
  error "grid: no fakeregfile_64x64 instance"
}
set reach    [um $::env(EMTF_BUMP_PITCH)]
set region_x [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$sram_x_low] - $reach)}] \
                   [expr {min([$die xMax], [tcl::mathfunc::max {*}$sram_x_high] + $reach)}]]
set region_y [list [expr {max([$die yMin], [tcl::mathfunc::min {*}$sram_y_low] - $reach)}] \
                   [expr {min([$die yMax], [tcl::mathfunc::max {*}$sram_y_high] + $reach)}]]
lassign $region_x region_x_low region_x_high
lassign $region_y region_y_low region_y_high

# Supply straps of one net and layer inside the region, as {x_low y_low x_high y_high}
proc region_straps {net layer} {
  upvar region_x_low x_low region_x_high x_high region_y_low y_low region_y_high y_high
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} {
        continue
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

# Straps as drawn by the grid, which the added M7 straps reach by vias
set m6_straps [dict create]
set m8_straps [dict create]
foreach name {VDD VSS} {
  dict set m6_straps $name [region_straps [$block findNet $name] M6]
  dict set m8_straps $name [region_straps [$block findNet $name] M8]
}

# -----------------------------------------------------------------------------
# M8 and M9 bump straps
# -----------------------------------------------------------------------------
# Widen each strap to the layer's maximum width of 2.0 um inside the region.
# The gap to the other rail's strap stays 1.125 um, above the 1.0 um that
# wide M8 and M9 need.
set strap_width [um 2.0]
set widened 0
foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  foreach layer {M8 M9} {
    set tech_layer [$tech findLayer $layer]
    foreach strap [region_straps $net $layer] {
      lassign $strap x_low y_low x_high y_high
      if {$layer eq "M8"} {
        set centre [expr {($y_low + $y_high) / 2}]
        set y_low  [expr {$centre - $strap_width / 2}]
        set y_high [expr {$y_low + $strap_width}]
        set x_low  [expr {max($x_low, $region_x_low)}]
        set x_high [expr {min($x_high, $region_x_high)}]
      } else {
        set centre [expr {($x_low + $x_high) / 2}]
        set x_low  [expr {$centre - $strap_width / 2}]
        set x_high [expr {$x_low + $strap_width}]
        set y_low  [expr {max($y_low, $region_y_low)}]
        set y_high [expr {min($y_high, $region_y_high)}]
      }
      odb::dbSBox_create $swire $tech_layer $x_low $y_low $x_high $y_high STRIPE
      incr widened
    }
  }
}

# -----------------------------------------------------------------------------
# Signal shapes on M7
# -----------------------------------------------------------------------------
# Wires, via pads and pins in the region, each grown by the clearance that a
# new strap keeps: 0.08 um at the side, above the 0.072 um of a wide M7
# wire, and 0.1 um at the end.
set side_clearance [um 0.08]
set end_clearance  [um 0.1]
set blocked {}
proc block_box {x_low y_low x_high y_high} {
  upvar blocked blocked side_clearance side end_clearance end
  upvar region_x_low region_x_low region_x_high region_x_high region_y_low region_y_low region_y_high region_y_high
  if {$x_high < $region_x_low || $x_low > $region_x_high || $y_high < $region_y_low || $y_low > $region_y_high} {
    return
  }
  lappend blocked [list [expr {$x_low - $side}] [expr {$y_low - $end}] [expr {$x_high + $side}] [expr {$y_high + $end}]]
}
set m7 [$tech findLayer M7]
set path_iterator [odb::dbWirePathItr]
set path          [odb::dbWirePath]
set path_shape    [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        if {[$shape getTechLayer] eq $m7} {
          block_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          block_box [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                    [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]
        }
      }
    }
  }
}

# The grid's own M7 straps, kept 0.1 um clear. Some end inside the region
# (beside the tiles' channels), and a new strap must not meet their ends.
set strap_clearance [um 0.1]
foreach name {VDD VSS} {
  foreach strap [region_straps [$block findNet $name] M7] {
    lassign $strap x_low y_low x_high y_high
    lappend blocked [list [expr {$x_low - $strap_clearance}] [expr {$y_low - $strap_clearance}] \
                          [expr {$x_high + $strap_clearance}] [expr {$y_high + $strap_clearance}]]
  }
}

# -----------------------------------------------------------------------------
# Vias
# -----------------------------------------------------------------------------
# The grid's V6 and V7 arrays for a 0.544 um M7 strap give the cut size and
# pitch (0.078 um, which the deck's cut spacing needs). Narrower straps get
# copies with fewer columns, centred.
proc grid_via {bottom top width height} {
  foreach via [[ord::get_db_block] getVias] {
    set box [$via getBBox]
    if {[$via getBottomLayer] eq "NULL" || [[$via getBottomLayer] getName] ne $bottom} {
      continue
    }
    if {[[$via getTopLayer] getName] eq $top && [$box getDX] == $width && [$box getDY] == $height} {
      return $via
    }
  }
  error "grid: no $bottom to $top via of $width by $height"
}

proc strap_via {template width m7_side} {
  if {[[$template getBBox] getDX] == $width} {
    return $template
  }
  set params [$template getViaParams]
  if {$m7_side eq "top"} {
    set least [$params getXTopEnclosure]
    set step  [expr {$least - [$params getXBottomEnclosure]}]
  } else {
    set least [$params getXBottomEnclosure]
    set step  [expr {$least - [$params getXTopEnclosure]}]
  }
  set span    [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set columns [expr {($width - 2 * $least + [$params getXCutSpacing]) / $span}]
  set cuts    [expr {$columns * $span - [$params getXCutSpacing]}]
  set m7_enclosure    [expr {($width - $cuts) / 2}]
  set other_enclosure [expr {$m7_enclosure - $step}]
  $params setNumCutCols $columns
  if {$m7_side eq "top"} {
    $params setXTopEnclosure    $m7_enclosure
    $params setXBottomEnclosure $other_enclosure
  } else {
    $params setXBottomEnclosure $m7_enclosure
    $params setXTopEnclosure    $other_enclosure
  }
  set name "eco_[[$template getBottomLayer] getName]_[[$template getTopLayer] getName]_$width"
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create [ord::get_db_block] $name]
    $via setViaParams $params
  }
  return $via
}

set m6_width [um 0.288]
set m8_width [um 1.6]
set via6_template [grid_via M6 M7 [um 0.544] $m6_width]
set via7_template [grid_via M7 M8 [um 0.544] $m8_width]

# -----------------------------------------------------------------------------
# Added M7 straps
# -----------------------------------------------------------------------------
# Straps are packed from west to east on the 32 nm grid, 0.1 um apart, the
# rails alternating. Each takes the widest width of the layer's width table
# that keeps at least 80% of the length that the narrowest would have over
# the SRAMs.
set m7_widths  [list [um 0.544] [um 0.416] [um 0.288] [um 0.16]]
set m7_spacing [um 0.1]
set m7_grid    32

# Free pieces of one column along its length
proc free_pieces {x_low x_high y_low y_high} {
  upvar blocked blocked
  set cuts {}
  foreach box $blocked {
    lassign $box box_x_low box_y_low box_x_high box_y_high
    if {$box_x_high <= $x_low || $box_x_low >= $x_high || $box_y_high <= $y_low || $box_y_low >= $y_high} {
      continue
    }
    lappend cuts [list $box_y_low $box_y_high]
  }
  set pieces {}
  set start $y_low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_low > $start} {
      lappend pieces [list $start $cut_low]
    }
    set start [expr {max($start, $cut_high)}]
  }
  if {$start < $y_high} {
    lappend pieces [list $start $y_high]
  }
  return $pieces
}

# Centres of the straps of one net and layer that cross a column wholly
proc crossings {straps x_low x_high y_low y_high} {
  set centres {}
  foreach strap $straps {
    lassign $strap strap_x_low strap_y_low strap_x_high strap_y_high
    if {$strap_x_low > $x_low || $strap_x_high < $x_high} {
      continue
    }
    if {$strap_y_low < $y_low || $strap_y_high > $y_high} {
      continue
    }
    lappend centres [expr {($strap_y_low + $strap_y_high) / 2}]
  }
  return $centres
}

# Pieces of a column that carry current, each as {y_low y_high v6 v7}. A
# piece needs an M8 strap and a second via of its own rail.
proc useful_pieces {name x_low x_high} {
  upvar blocked blocked m6_straps m6_straps m8_straps m8_straps
  upvar region_y_low region_y_low region_y_high region_y_high
  set useful {}
  foreach piece [free_pieces $x_low $x_high $region_y_low $region_y_high] {
    lassign $piece y_low y_high
    set v6 [crossings [dict get $m6_straps $name] $x_low $x_high $y_low $y_high]
    set v7 [crossings [dict get $m8_straps $name] $x_low $x_high $y_low $y_high]
    if {[llength $v7] > 0 && [llength $v6] + [llength $v7] >= 2} {
      lappend useful [list $y_low $y_high $v6 $v7]
    }
  }
  return $useful
}

# Length of the pieces within a band
proc useful_length {pieces band_low band_high} {
  set length 0
  foreach piece $pieces {
    incr length [expr {max(0, min([lindex $piece 1], $band_high) - max([lindex $piece 0], $band_low))}]
  }
  return $length
}

# The first pass places straps only where they cross the SRAMs, so that a
# strap that is blocked there cannot take the place of one that is not.
set band_low  [tcl::mathfunc::min {*}$sram_y_low]
set band_high [tcl::mathfunc::max {*}$sram_y_high]
set added [dict create VDD 0 VSS 0]
set cuts6 [dict create VDD 0 VSS 0]
set cuts7 [dict create VDD 0 VSS 0]
set rail  0
foreach band [list [list $band_low $band_high] [list $region_y_low $region_y_high]] {
  set x_low [expr {$m7_grid * int(ceil(double($region_x_low) / $m7_grid))}]
  while {$x_low + [lindex $m7_widths end] <= $region_x_high} {
    set name  [lindex {VDD VSS} [expr {$rail % 2}]]
    set least [useful_length [useful_pieces $name $x_low [expr {$x_low + [lindex $m7_widths end]}]] {*}$band]
    if {$least == 0} {
      incr x_low $m7_grid
      continue
    }
    foreach width $m7_widths {
      set pieces [useful_pieces $name $x_low [expr {$x_low + $width}]]
      if {[useful_length $pieces {*}$band] >= 0.8 * $least} {
        break
      }
    }
    set x_high [expr {$x_low + $width}]
    set x_mid  [expr {($x_low + $x_high) / 2}]
    set swire  [lindex [[$block findNet $name] getSWires] 0]
    set via6   [strap_via $via6_template $width top]
    set via7   [strap_via $via7_template $width bottom]
    foreach piece $pieces {
      lassign $piece y_low y_high v6 v7
      odb::dbSBox_create $swire $m7 $x_low $y_low $x_high $y_high STRIPE
      foreach y $v6 {
        odb::dbSBox_create $swire $via6 $x_mid [expr {round($y)}] STRIPE
      }
      foreach y $v7 {
        odb::dbSBox_create $swire $via7 $x_mid [expr {round($y)}] STRIPE
      }
      dict incr added $name
      dict incr cuts6 $name [llength $v6]
      dict incr cuts7 $name [llength $v7]
    }
    lappend blocked [list [expr {$x_low - $m7_spacing}] $region_y_low [expr {$x_high + $m7_spacing}] $region_y_high]
    set x_low [expr {$m7_grid * int(ceil(double($x_high + $m7_spacing) / $m7_grid))}]
    incr rail
  }
}

puts [format "grid: region %.2f %.2f %.2f %.2f um, %d M8 and M9 straps widened" \
  [expr {$region_x_low / double($dbu)}] [expr {$region_y_low / double($dbu)}] \
  [expr {$region_x_high / double($dbu)}] [expr {$region_y_high / double($dbu)}] $widened]
foreach name {VDD VSS} {
  puts [format "grid: %s %d M7 strap pieces, %d V6 and %d V7 arrays" $name \
    [dict get $added $name] [dict get $cuts6 $name] [dict get $cuts7 $name]]
}

odb::dbBoolProperty_create $block emtf_grid_reinforced 1
