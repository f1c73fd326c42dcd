# -----------------------------------------------------------------------------
# views.tcl : emtf_tile abstract, timing model and netlist
# -----------------------------------------------------------------------------
# Run once per corner, with CORNERS naming that corner alone. With several
# corners loaded, write_timing_model gives every view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
set outdir  $::env(EMTF_VIEW_DIR)
set stage   $::env(EMTF_VIEW_STAGE)
set design  $::env(DESIGN_NAME)
file mkdir $outdir

# Design and the corner's Liberty
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)

# Mode constraints
# The model is written without a driving cell, because write_timing_model would
# add the driver's delay on the clock port to every arc. The hand-off SDC keeps it.
set mode $::env(EMTF_VIEW_MODE)
if {$mode ne "func"} {
  source constraints/emtf_tile/$mode.sdc
  write_sdc -no_timestamp $outdir/${design}_$mode.sdc
  exit
}
set emtf_views 1
source constraints/emtf_tile/func.sdc

# Parasitics
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The tree exists from the clock stage onwards.
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Timing model
set model $outdir/${design}_$view_corner.lib
write_timing_model $model
utl::info FLW 910 "timing model of $stage at $view_corner written"

# Earliest clock-to-output
# write_timing_model gives each output one clock-to-output arc, the latest
# path's, so a top read the earliest cand_ output 24.8 ps later than the
# layout at SS (release run 1), which hides hold misses there. Each output
# gets a second arc of the same tables less the port's spread between its
# latest and earliest path at this corner, rise and fall apart, measured
# here at the constraints' output load without the derates, as the written
# arcs are. The copy carries an SDF condition of its own, since a timer keeps
# one of two arcs that are alike in every attribute; with both, it takes the
# earlier for hold and the later for setup.
foreach derate_type {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$derate_type
  set_timing_derate -late  1.0 -$derate_type
}
proc port_arrival {port edge delay} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [[[lindex $ends 0] path] arrival]
}
set spread [dict create]
foreach port [all_outputs] {
  set name [get_name $port]
  foreach edge {rise fall} {
    set late  [port_arrival $port $edge max]
    set early [port_arrival $port $edge min]
    if {$late eq "" || $early eq ""} {
      continue
    }
    dict set spread $name $edge [expr {max(0.0, ($late - $early) * 1e12)}]
  }
}
if {[dict size $spread] == 0} {
  utl::error FLW 914 "no clock-to-output path found for the earliest arcs"
}
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set group {}
set copied 0
set largest 0.0
foreach line $lines {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set pin $name
  }
  if {$group eq "" && [dict exists $spread $pin] && [regexp {^(\s*)timing\s*\(\s*\)\s*\{} $line -> indent]} {
    set group [list $line]
    set group_indent $indent
    continue
  }
  if {$group ne ""} {
    lappend group $line
    if {[string trimright $line] eq "${group_indent}\}"} {
      lappend out {*}$group
      if {[string match {*rising_edge*} [join $group]]} {
        set table ""
        foreach item $group {
          if {[regexp {^(\s*)timing_type\s*:\s*rising_edge\s*;} $item -> item_indent]} {
            lappend out $item "${item_indent}sdf_cond : \"EARLIEST\";"
            continue
          }
          if {[regexp {^\s*cell_(rise|fall)\s*\(} $item -> table]} {
          } elseif {[regexp {^\s*(rise|fall)_transition\s*\(} $item]} {
            set table ""
          }
          if {$table ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $item -> head values tail]} {
            set shift 0.0
            if {[dict exists $spread $pin $table]} {
              set shift [dict get $spread $pin $table]
            }
            set largest [expr {max($largest, $shift)}]
            set shifted {}
            foreach value [split $values ","] {
              lappend shifted [format %.5f [expr {[string trim $value] - $shift}]]
            }
            set item "$head[join $shifted ,]$tail"
          }
          lappend out $item
        }
        incr copied
      }
      set group {}
    }
    continue
  }
  lappend out $line
}
if {$copied == 0} {
  utl::error FLW 915 "no clock-to-output arc found in $model for the earliest arcs"
}
set file [open $model w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 916 [format "earliest arcs on %d outputs, largest spread %.1f ps" $copied $largest]

# Input transition limit
# write_timing_model gives each input's setup and hold arc as one value, taken
# at the 0 ps edge of a port without a driving cell. A slower edge lengthens
# the tile's first stages behind the pin: in release run 1 a pin-gate enable
# behind hit_valid, reached with a slow edge at the top, met setup 63 ps later
# than the model's arc. The model therefore states the transition up to which
# its arcs are used, on every input but the clock, and the top keeps its
# edges within it; the top's setup margin at the tile's clock pin covers the
# delay that an edge within the limit adds (flow/emtf_top/model_margins.tcl).
# Hold arcs taken at a 0 ps edge are the earliest, so they need no margin.
set limit $::env(EMTF_MODEL_MAX_TRANSITION)
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set out {}
set pin ""
set limited 0
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
    set pin $name
  }
  lappend out $line
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin ne "core_clk"} {
    lappend out "${indent}max_transition : $limit;"
    incr limited
  }
}
if {$limited == 0} {
  utl::error FLW 912 "no input pin found in $model for its transition limit"
}
set file [open $model w]
puts -nonewline $file [join $out "\n"]
close $file
utl::info FLW 913 "transition limit of $limit ps on $limited input pins and buses of the model"

if {$view_corner ne "slow"} {
  exit
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer the tile uses is obstructed over its whole area, so the top never
# routes M1 to M6 across a tile. The keep-out lies inside that obstruction. Its
# own M1 to M4 rectangles are added to OBS as well, and its placement blockage,
# which LEF cannot state inside a MACRO, goes in as a property, so that the
# integrator finds both in the abstract.
set lef $outdir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keepout_obs {}
foreach obstruction [$block getObstructions] {
  set box   [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M1 M2 M3 M4}} {
    continue
  }
  append keepout_obs [format "    LAYER %s ;\n     RECT  %.3f %.3f %.3f %.3f ;\n" $layer \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set blockages [$block getBlockages]
if {[llength $blockages] != 1 || [string length $keepout_obs] == 0} {
  utl::error FLW 911 "expected one placement blockage and M1 to M4 obstructions for the keep-out"
}
set box [[lindex $blockages 0] getBBox]
set keepout_box [format "%.3f %.3f %.3f %.3f" \
  [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

set channel [open $lef r]
set text [read $channel]
close $channel
set definitions "PROPERTYDEFINITIONS\n  MACRO EMTF_KEEPOUT_PLACEMENT STRING ;\nEND PROPERTYDEFINITIONS\n\nMACRO $design"
set property "  PROPERTY EMTF_KEEPOUT_PLACEMENT \"$keepout_box\" ;\n  OBS\n"
if {[regsub "\nMACRO $design\n" $text "\n$definitions\n" text] != 1
    || [regsub "\n  OBS\n" $text "\n$property" text] != 1
    || [regsub "\n  END\nEND $design" $text "\n$keepout_obs  END\nEND $design" text] != 1} {
  utl::error FLW 912 "unexpected layout of $lef"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# -----------------------------------------------------------------------------
# Netlist, constraints and parasitics
# -----------------------------------------------------------------------------
write_verilog -remove_cells [find_physical_only_masters] $outdir/$design.v
unset emtf_views
source constraints/emtf_tile/electrical.sdc
write_sdc -no_timestamp $outdir/${design}_func.sdc

# ASAP7 has one extraction rule set, so every corner takes the same SPEF.
if {[file exists $spef]} {
  foreach corner {slow typical fast} {
    file copy -force $spef $outdir/${design}_$corner.spef
  }
}
