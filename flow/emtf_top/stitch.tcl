# -----------------------------------------------------------------------------
# stitch.tcl : emtf_top core and link chains along the spine
# -----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl

# Scan flops of one clock domain
proc domain_flops {clock} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# West to east in columns of one band, up and down in turn
proc spine_order {flops band} {
  set columns [dict create]
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    dict lappend columns [expr {$x / $band}] [list $y [$inst getName] $inst]
  }
  set order {}
  set up 1
  foreach key [lsort -integer [dict keys $columns]] {
    set items [lsort -integer -index 0 [lsort -index 1 [dict get $columns $key]]]
    if {!$up} {
      set items [lreverse $items]
    }
    set up [expr {!$up}]
    foreach item $items {
      lappend order [lindex $item 2]
    }
  }

  # A chain must not end on the first stage of a synchronizer, so such a
  # flop trades places with the one before it.
  set last [lindex $order end]
  if {[regexp {_sync\y.*meta} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set band  [expr {round(4.32 * $dbu)}]
set chains 0
foreach term [[ord::get_db_block] getBTerms] {
  if {[string match scan_in* [$term getName]]} {
    incr chains
  }
}

# The last chain holds the link flops and the one before it the core flops.
set link_chain [expr {$chains - 1}]
set core_chain [expr {$chains - 2}]

scan_stitch [spine_order [domain_flops core_clk] $band] "scan_in\[$core_chain\]" "scan_out\[$core_chain\]"
scan_stitch [spine_order [domain_flops link_clk] $band] "scan_in\[$link_chain\]" "scan_out\[$link_chain\]"
