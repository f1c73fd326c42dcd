# -----------------------------------------------------------------------------
# synth.tcl : emtf_top hook after reading the sources
# -----------------------------------------------------------------------------

# The tiles stay black boxes here. Their default parameter is dropped from the
# instances, because OpenROAD's netlist reader refuses a parameter on a cell.
setparam -unset PATTERNS t:emtf_tile
