# -----------------------------------------------------------------------------
# pins.tcl : emtf_tile pin sides and order by port prefix
# -----------------------------------------------------------------------------
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Port names by prefix, in bit order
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

# Edge interval from fractions of its length
proc span {length from to} {
  return [format "%.3f-%.3f" [expr {$from * $length}] [expr {$to * $length}]]
}

# Spine edge, west to east
# The clock enters at the middle, beside the sweep tokens that open the tile.
set_io_pin_constraint -region bottom:[span $width 0.06 0.12] -pin_names [ports scan_in*]
set_io_pin_constraint -region bottom:[span $width 0.12 0.40] -pin_names [ports hit_*]
set_io_pin_constraint -region bottom:[span $width 0.40 0.49] -pin_names [ports swp_* tile_id* core_rst_n]
set_io_pin_constraint -region bottom:[span $width 0.49 0.51] -pin_names [ports core_clk]
set_io_pin_constraint -region bottom:[span $width 0.51 0.60] -pin_names [ports cfg_*]
set_io_pin_constraint -region bottom:[span $width 0.60 0.88] -pin_names [ports cand_*]
set_io_pin_constraint -region bottom:[span $width 0.88 0.94] -pin_names [ports scan_out* scan_en]

# Halo edges, below the keep-out
# Each east pin has its mirror on the west edge, so that a halo output faces
# the neighbour's matching input across the channel.
set halo_top [expr {($height - $::env(EMTF_KEEPOUT) - 2.0) / $height}]
set_io_pin_constraint -region right:[span $height 0.06 $halo_top] -pin_names [ports halo_hi_*]
set mirrored {}
foreach out [ports halo_hi_out*] {
  lappend mirrored $out [string map {halo_hi_out halo_lo_in} $out]
}
foreach in [ports halo_hi_in*] {
  lappend mirrored $in [string map {halo_hi_in halo_lo_out} $in]
}
set_io_pin_constraint -mirrored_pins $mirrored
