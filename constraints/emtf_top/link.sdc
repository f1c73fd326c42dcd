# -----------------------------------------------------------------------------
# link.sdc : emtf_top lane inputs and track outputs
# -----------------------------------------------------------------------------

# The including SDC sets port_hold_margin, the hold (ps) that the min
# budgets keep inside: 0 in the mode SDCs, 10 in the flow's.

# Lane words and frame marker
set lane_inputs [get_ports {link_lane* link_frame}]
set_input_delay {*}$link_outside -max 750 $lane_inputs
set_input_delay {*}$link_outside -min [expr {-$port_hold_margin}] $lane_inputs

# Track words to the serializer
set track_outputs [get_ports {trk_data* trk_valid}]
set_output_delay {*}$link_outside -max 665 $track_outputs
set_output_delay {*}$link_outside -min [expr {-$port_hold_margin}] $track_outputs
