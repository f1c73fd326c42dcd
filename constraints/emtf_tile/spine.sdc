# -----------------------------------------------------------------------------
# spine.sdc : emtf_tile hit, sweep, configuration and candidate ports
# -----------------------------------------------------------------------------

# Hit, sweep and configuration inputs
set spine_inputs [get_ports {hit_row* hit_col* hit_bank swp_row* swp_bank swp_enable cfg_addr* cfg_data* tile_id* core_rst_n}]
set_input_delay {*}$outside -max $port_delay $spine_inputs
set_input_delay {*}$outside -min 0           $spine_inputs

# Transfer strobes
# They also drive the pin clock gates' enables, which are clocked ahead of the
# registers, so the top keeps a smaller share of the period for them.
set strobe_inputs [get_ports {hit_valid* hit_tile* swp_valid swp_zone_end swp_start swp_clear cfg_valid}]
set_input_delay {*}$outside -max $strobe_delay $strobe_inputs
set_input_delay {*}$outside -min 0             $strobe_inputs

# Candidate outputs
set spine_outputs [get_ports {cand_*}]
set_output_delay {*}$outside -max $port_delay $spine_outputs
set_output_delay {*}$outside -min 0           $spine_outputs
