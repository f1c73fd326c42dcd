# -----------------------------------------------------------------------------
# scan_stitch.tcl : chain ordering and stitching by odb
# -----------------------------------------------------------------------------

# Scan flops of the block, optionally only those whose names match
proc scan_flops {{patterns {*}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  return $flops
}

# Centre of an instance in database units
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into vertical stripes of equal count, west to east
proc scan_stripes {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [flop_centre $inst] 0] [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set stripes {}
  set total [llength $keyed]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    lappend stripes [lmap item [lrange $keyed $first $last] {lindex $item 2}]
  }
  return $stripes
}

# Order one stripe: north through its west half in serpentine bands, then south
# through its east half, so that the chain starts and ends at the south edge.
proc scan_order {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    lappend keyed [list $x $y [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -index 2 $keyed]]
  set half  [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set rows [dict create]
    foreach item $part {
      dict lappend rows [expr {[lindex $item 1] / $band}] $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach key $row_keys {
      set items [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} {
        set items [lreverse $items]
      }
      set flip [expr {!$flip}]
      foreach item $items {
        lappend order [lindex $item 3]
      }
    }
  }
  return $order
}

# Keep the flops of one clock gate together along an ordered chain
# A hop between flops on different gates sees the skew between their
# branches as a hold requirement, which costs delay buffers. The groups
# follow each other by their mean position in the given order.
proc scan_group {order} {
  set position 0
  set groups [dict create]
  set places [dict create]
  foreach inst $order {
    set clock [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock $inst
    dict lappend places $clock $position
    incr position
  }
  set keyed {}
  dict for {clock members} $groups {
    set places_of [dict get $places $clock]
    set mean [expr {double([tcl::mathop::+ {*}$places_of]) / [llength $places_of]}]
    lappend keyed [list $mean $clock]
  }
  # Within a group, always the nearest flop next
  set grouped {}
  foreach item [lsort -real -index 0 $keyed] {
    set left {}
    foreach inst [dict get $groups [lindex $item 1]] {
      lappend left [list {*}[flop_centre $inst] $inst]
    }
    if {[llength $grouped] == 0} {
      lassign [lindex $left 0] x y
    } else {
      lassign [flop_centre [lindex $grouped end]] x y
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach candidate $left {
        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] x y inst
      lappend grouped $inst
      set left [lreplace $left $best $best]
    }
  }
  return $grouped
}

# Net on an instance pin, created if the pin is unconnected
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch one chain from an input port to an output port
# The output port is tied low until now; its tie cell is removed.
proc scan_stitch {flops in_port out_port} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_port]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
  }

  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  utl::info FLW 904 "scan chain $in_port -> $out_port: [llength $flops] flops"
}
