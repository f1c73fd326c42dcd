# -----------------------------------------------------------------------------
# func.sdc : emtf_top functional mode, core 1.2025 GHz and link 601.2 MHz
# -----------------------------------------------------------------------------

# Clocks
set core_period 831.6
set link_period 1663.3
source constraints/emtf_top/clocks.sdc

# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and derates
source constraints/emtf_top/electrical.sdc
source constraints/common/derate.sdc
source constraints/emtf_top/macros.sdc

# Port budgets, with no hold kept inside them
set port_hold_margin 0
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]
source constraints/emtf_top/link.sdc
source constraints/emtf_top/scan.sdc

# Clock domain crossings and resets
source constraints/emtf_top/crossings.sdc
