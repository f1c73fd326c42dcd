# -----------------------------------------------------------------------------
# keepout_check.tcl : emtf_tile keep-out free of cells and low wires
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set size  [expr {round($::env(EMTF_KEEPOUT) * $dbu)}]
set x1    [expr {[$die xMax] - $size}]
set y1    [expr {[$die yMax] - $size}]
set x2    [$die xMax]
set y2    [$die yMax]
set problems {}

# Open overlap with the keep-out; touching its edge is allowed
proc in_keepout {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Cells, fill and taps included
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox] $x1 $y1 $x2 $y2]} {
    lappend problems "cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

# Layers a via joins
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Signal and clock wires on M1 to M4
set low_layers {M1 M2 M3 M4}
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![in_keepout $shape $x1 $y1 $x2 $y2]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers} {
          lappend problems "wire of [$net getName] on $layer"
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
}

# Supply wires on M1 to M4
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![in_keepout $sbox $x1 $y1 $x2 $y2]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [via_layers $via]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {[lindex $layers 0] in $low_layers} {
        lappend problems "supply wire of [$net getName] on [lindex $layers 0]"
        break
      }
    }
  }
}

# The routing blockages themselves
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer $low_layers {
  if {$layer ni $blocked} {
    lappend problems "no routing blockage on $layer"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "keep-out: $problem"
}
if {[llength $problems]} {
  utl::error FLW 907 "keep-out holds [llength $problems] cells, wires or gaps"
}
utl::info FLW 908 "keep-out [format %.1f [expr {double($size) / $dbu}]] um square is clear"
