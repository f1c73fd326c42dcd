# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by their scan twins
# -----------------------------------------------------------------------------
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops left off the chains
set scan_skip {}
if {[info exists ::env(EMTF_SCAN_SKIP)]} {
  set scan_skip $::env(EMTF_SCAN_SKIP)
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_skip {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_${vt}]

  # odb's swapMaster refuses a master with more pins, so the flop is
  # rebuilt under its own name with the same connections.
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "scan swap: $swapped flops replaced by SDFH"
