# -----------------------------------------------------------------------------
# halo.sdc : emtf_tile halo exchange with both neighbours
# -----------------------------------------------------------------------------

# Halo inputs
set halo_inputs [get_ports {halo_lo_in* halo_hi_in*}]
set_input_delay {*}$outside -max $port_delay $halo_inputs
set_input_delay {*}$outside -min 0           $halo_inputs

# Halo outputs
set halo_outputs [get_ports {halo_lo_out* halo_hi_out*}]
set_output_delay {*}$outside -max $port_delay $halo_outputs
set_output_delay {*}$outside -min 0           $halo_outputs
