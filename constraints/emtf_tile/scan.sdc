# -----------------------------------------------------------------------------
# scan.sdc : emtf_tile scan chain ports
# -----------------------------------------------------------------------------

# Chain inputs
set_input_delay {*}$outside -max $port_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0           [get_ports scan_in*]

# Chain outputs
set_output_delay {*}$outside -max $port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
