# -----------------------------------------------------------------------------
# func.sdc : emtf_tile functional mode at 1.2025 GHz
# -----------------------------------------------------------------------------

# Clock
set core_period 831.6
source constraints/emtf_tile/clock.sdc

# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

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
