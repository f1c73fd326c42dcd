# -----------------------------------------------------------------------------
# clock_pre.tcl : emtf_top SRAM clock pins held off the tree builder
# -----------------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead
# of the flops, so their clock pins leave the clock nets here and join the
# register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 913 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
