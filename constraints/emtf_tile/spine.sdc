# -----------------------------------------------------------------------------
# spine.sdc : emtf_tile hit, sweep, configuration and candidate ports
# -----------------------------------------------------------------------------

# Hit, sweep and configuration inputs
set spine_inputs [get_ports {hit_* swp_* cfg_* tile_id* core_rst_n}]
set_input_delay {*}$outside -max $port_delay $spine_inputs
set_input_delay {*}$outside -min 0           $spine_inputs

# Candidate outputs
set spine_outputs [get_ports {cand_*}]
set_output_delay {*}$outside -max $port_delay $spine_outputs
set_output_delay {*}$outside -min 0           $spine_outputs
