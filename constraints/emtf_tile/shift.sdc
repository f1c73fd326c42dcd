# -----------------------------------------------------------------------------
# shift.sdc : emtf_tile scan shift at 100 MHz
# -----------------------------------------------------------------------------

# Clock
set core_period 10000.0
source constraints/emtf_tile/clock.sdc

# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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
