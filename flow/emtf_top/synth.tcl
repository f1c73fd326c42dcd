# -----------------------------------------------------------------------------
# synth.tcl : emtf_top hook after reading the sources
# -----------------------------------------------------------------------------

# The tiles stay black boxes here. Their default parameter is dropped from the
# instances, because OpenROAD's netlist reader refuses a parameter on a cell.
setparam -unset PATTERNS t:emtf_tile

# Register arrays are mapped one element at a time, so that every flop keeps
# its element's RTL name. Merged first, slot_q[1][k] of a 464-bit word held
# element 4 and the sign-off register match paired it with element 1.
memory_collect
memory_map
