# -----------------------------------------------------------------------------
# checks.tcl : placement stops on open constraints, macros or supplies
# -----------------------------------------------------------------------------
set problems {}

# Constraints read again, every warning counted
sta::redirect_string_begin
source $::env(EMTF_SDC)
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend problems "constraints: $line"
  }
}

# Unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  lappend problems "check_setup: [lindex [split $setup_report "\n"] 0]"
}

# Macros inside the core, on the grid, unturned and apart
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend problems "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supply pins on their nets, and each net's grid in one piece
# Cells added since the grid was built get their supplies by the stored rules.
global_connect
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  lappend problems "[llength $open_pins] supply pins are unconnected, [lrange $open_pins 0 3]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || !$connected} {
    lappend problems "grid of $net is not in one piece"
  }
}

foreach problem $problems {
  puts "checks: $problem"
}
if {[llength $problems]} {
  utl::error FLW 905 "placement checks found [llength $problems] problems"
}
utl::info FLW 906 "placement checks passed"
