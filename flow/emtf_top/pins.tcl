# -----------------------------------------------------------------------------
# pins.tcl : emtf_top ports by edge, tile chains beside their tiles
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# Port names by pattern, in bit order
proc ports {args} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc span {from to} {
  return [format "%.3f-%.3f" $from $to]
}

# Tile outlines in um
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "emtf_tile"} {
    set box [$inst getBBox]
    dict set tiles [$inst getName] [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# Spine between the rows, and the centre channel between columns 1 and 2
set spine_low  [lindex [dict get $tiles u_tile_7] 3]
set spine_high [lindex [dict get $tiles u_tile_0] 1]
set centre_low  [lindex [dict get $tiles u_tile_1] 2]
set centre_high [lindex [dict get $tiles u_tile_2] 0]

# -----------------------------------------------------------------------------
# Link lanes west, tracks east
# -----------------------------------------------------------------------------
# The top's own chains run west to east along the spine.
set chains     [llength [ports scan_in*]]
set link_chain [expr {$chains - 1}]
set core_chain [expr {$chains - 2}]
set_io_pin_constraint -region left:[span $spine_low $spine_high] \
  -pin_names [concat [ports link_lane* link_frame] "scan_in\[$core_chain\]" "scan_in\[$link_chain\]"]
set_io_pin_constraint -region right:[span $spine_low $spine_high] \
  -pin_names [concat [ports trk_*] "scan_out\[$core_chain\]" "scan_out\[$link_chain\]"]

# -----------------------------------------------------------------------------
# Clocks, resets and scan enable
# -----------------------------------------------------------------------------
# Both clocks enter at the middle of the die through the centre channel, so
# that the trunks to both spine ends are equal.
set_io_pin_constraint -region top:[span $centre_low $centre_high]    -pin_names [ports core_clk core_rst_n scan_en]
set_io_pin_constraint -region bottom:[span $centre_low $centre_high] -pin_names [ports link_clk link_rst_n]

# -----------------------------------------------------------------------------
# Tile chains
# -----------------------------------------------------------------------------
# Each tile chain port sits on the die edge of its tile's row, straight
# across the tile from the tile pin, which the top reaches on M7.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "emtf_tile"} {
    continue
  }
  set side [expr {[$inst getOrient] eq "R0" ? "top" : "bottom"}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_(in|out)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach term [[$iterm getNet] getBTerms] {
      set box [$iterm getBBox]
      set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set_io_pin_constraint -region $side:[span [expr {$x - 1.5}] [expr {$x + 1.5}]] -pin_names [$term getName]
    }
  }
}
