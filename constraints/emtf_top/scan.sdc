# -----------------------------------------------------------------------------
# scan.sdc : emtf_top scan chain ports
# -----------------------------------------------------------------------------

# The including SDC sets port_hold_margin, the hold (ps) that the min
# budgets keep inside: 0 in the mode SDCs, 10 in the flow's.

# The last chain holds the link flops and every other chain core flops. Each
# port keeps 40% of its clock's period outside, since a tile chain port's own
# budget leaves the rest to the wire across the top (also in func).
set chains     [llength [get_ports scan_in*]]
set link_chain [expr {$chains - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $link_chain} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

# Core chains
set_input_delay  {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min [expr {-$port_hold_margin}] [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min [expr {-$port_hold_margin}] [get_ports $core_scan_outputs]

# Link chain
set_input_delay  {*}$link_outside -max [expr {0.40 * $link_period}] [get_ports "scan_in\[$link_chain\]"]
set_input_delay  {*}$link_outside -min [expr {-$port_hold_margin}] [get_ports "scan_in\[$link_chain\]"]
set_output_delay {*}$link_outside -max [expr {0.40 * $link_period}] [get_ports "scan_out\[$link_chain\]"]
set_output_delay {*}$link_outside -min [expr {-$port_hold_margin}] [get_ports "scan_out\[$link_chain\]"]
