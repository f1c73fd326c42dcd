# -----------------------------------------------------------------------------
# spoil_gates.sdc : every clock gate six times slower on late paths
# -----------------------------------------------------------------------------
# The flops behind the top's unit gates then arrive far after the ungated
# ones, which the sink-class figures of the flat timing check must fail.
set_timing_derate -late -cell_delay 6.0 [get_lib_cells */ICG*]
