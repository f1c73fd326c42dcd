# -----------------------------------------------------------------------------
# gates.tcl : emtf_top tile root clock gates at the tile clock pins
# -----------------------------------------------------------------------------
# Each root gate goes into the spine beside its tile's clock pin, so that the
# gated net is a short stub; detailed placement legalises it there.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emtf_tile"} {
    continue
  }
  set pin  [[$inst findITerm core_clk] getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set tile [$inst getBBox]
  set offset [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[$tile yMin] - $offset}]
  } else {
    set y [expr {[$tile yMax] + $offset}]
  }
  regexp {u_tile_(\d)} [$inst getName] -> index
  foreach gate [$block getInsts] {
    if {[string match "u_root_gate_$index*" [$gate getName]] && [string match ICG* [[$gate getMaster] getName]]} {
      $gate setLocation $x $y
      utl::info FLW 912 "[$gate getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
    }
  }
}
