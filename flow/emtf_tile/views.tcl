# -----------------------------------------------------------------------------
# views.tcl : emtf_tile abstract, timing model and netlist
# -----------------------------------------------------------------------------
# Run once per corner, with CORNERS naming that corner alone. With several
# corners loaded, write_timing_model gives every view the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
set outdir  $::env(EMTF_VIEW_DIR)
set stage   $::env(EMTF_VIEW_STAGE)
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
  write_sdc -no_timestamp $outdir/$::env(DESIGN_NAME)_$mode.sdc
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
write_timing_model $outdir/$::env(DESIGN_NAME)_$view_corner.lib
utl::info FLW 910 "timing model of $stage at $view_corner written"

# Abstract, netlist and constraints, written once with the slow corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $outdir/$::env(DESIGN_NAME).lef
  write_verilog -remove_cells [find_physical_only_masters] $outdir/$::env(DESIGN_NAME).v
  unset emtf_views
  source constraints/emtf_tile/electrical.sdc
  write_sdc -no_timestamp $outdir/$::env(DESIGN_NAME)_func.sdc
  if {[file exists $spef]} {
    file copy -force $spef $outdir/$::env(DESIGN_NAME).spef
  }
}
