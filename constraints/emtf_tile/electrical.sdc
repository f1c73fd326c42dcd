# -----------------------------------------------------------------------------
# electrical.sdc : emtf_tile port drivers and loads
# -----------------------------------------------------------------------------

# Drivers
# The timing views are written without a driving cell, because
# write_timing_model would add its delay on the clock port to every arc.
if {![info exists emtf_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Loads
set_load 10 [all_outputs]
