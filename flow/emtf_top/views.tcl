# -----------------------------------------------------------------------------
# views.tcl : emtf_top netlist, constraints and parasitics
# -----------------------------------------------------------------------------
# Run once per mode with the slow corner loaded, because the port budgets of
# the SDC are set from the layout's mean clock arrival.
source $::env(SCRIPTS_DIR)/load.tcl

set outdir $::env(EMTF_VIEW_DIR)
set stage  $::env(EMTF_VIEW_STAGE)
set mode   $::env(EMTF_VIEW_MODE)
set design $::env(DESIGN_NAME)
file mkdir $outdir

# Design, Liberty and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$stage.spef
read_spef $spef

# Mode constraints
set ::clock_tree_built 1
source constraints/emtf_top/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $outdir/${design}_$mode.sdc
utl::info FLW 920 "constraints of $stage in $mode written"

if {$mode ne "func"} {
  exit
}

# Netlist
write_verilog -remove_cells [find_physical_only_masters] $outdir/$design.v

# ASAP7 has one extraction rule set, so every corner takes the same SPEF.
# The tiles' parasitics are in the tile's own views.
foreach corner {slow typical fast} {
  file copy -force $spef $outdir/${design}_$corner.spef
}
