# -----------------------------------------------------------------------------
# clock_pre.tcl : emtf_top macro clock pins held off the tree builder
# -----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the flops, and pads the whole tree with delay cells to match a tile's
# insertion delay behind its root gate. The SRAM and tile clock pins therefore
# leave their nets here and return once the tree is built.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fake* $master]} {
    set pattern {^[rw]?clk$}
  } elseif {$master eq "emtf_tile"} {
    set pattern {^core_clk$}
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp $pattern [[$iterm getMTerm] getName]]} {
      lappend ::held_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 913 "[llength $::held_clock_pins] macro clock pins held off the tree"
