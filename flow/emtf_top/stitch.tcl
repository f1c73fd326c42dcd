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

  return $order
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the one before it.
proc chain_end {order} {
  set last [lindex $order end]
  if {[regexp {_sync\y.*meta} [$last getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  return $order
}

set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
set band  [expr {round(4.32 * $dbu)}]

# The top's own chain ports are those that reach no tile, in index order.
set top_chains {}
foreach term [[ord::get_db_block] getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$term getName] -> index]} {
    continue
  }
  set to_tile 0
  foreach iterm [[$term getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "emtf_tile"} {
      set to_tile 1
    }
  }
  if {!$to_tile} {
    lappend top_chains $index
  }
}
set top_chains [lsort -integer $top_chains]
if {[llength $top_chains] < 2} {
  utl::error FLW 940 "the top has [llength $top_chains] chains of its own, at least 2 needed"
}

# The last chain holds the link flops, and the others the core flops in
# runs of equal count along the spine. Within a chain the flops of one clock
# gate stay together, so only the hops between gates see the skew between
# their branches as a hold requirement.
set link_chain  [lindex $top_chains end]
set core_chains [lrange $top_chains 0 end-1]
set order [spine_order [domain_flops core_clk] $band]
set total [llength $order]
set count [llength $core_chains]
for {set k 0} {$k < $count} {incr k} {
  set chain [lindex $core_chains $k]
  set first [expr {$k * $total / $count}]
  set last  [expr {($k + 1) * $total / $count - 1}]
  scan_stitch [chain_end [scan_group [lrange $order $first $last]]] "scan_in\[$chain\]" "scan_out\[$chain\]"
}
scan_stitch [chain_end [scan_group [spine_order [domain_flops link_clk] $band]]] \
  "scan_in\[$link_chain\]" "scan_out\[$link_chain\]"
utl::info FLW 941 "$count core chains of about [expr {$total / $count}] flops and one link chain"
