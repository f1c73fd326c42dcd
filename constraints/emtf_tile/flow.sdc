# -----------------------------------------------------------------------------
# flow.sdc : emtf_tile implementation constraints, both modes at once
# -----------------------------------------------------------------------------

# Clock
set core_period 831.6
source constraints/emtf_tile/clock.sdc

# Drivers, loads and derates
source constraints/emtf_tile/electrical.sdc
source constraints/common/derate.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival core_clk]
set port_delay   [expr {0.60 * $core_period}]
set strobe_delay [expr {0.35 * $core_period}]
source constraints/emtf_tile/spine.sdc
source constraints/emtf_tile/halo.sdc
source constraints/emtf_tile/scan.sdc

# Scan enable
# Left without case analysis, so that repair sees the functional and the
# shift paths together; it then has the full period to reach every flop.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
