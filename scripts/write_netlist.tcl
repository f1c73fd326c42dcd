# -----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a placed or routed database
# -----------------------------------------------------------------------------
# Usage: ODB=... NETLIST=... openroad -exit -no_init scripts/write_netlist.tcl
read_db $::env(ODB)
write_verilog $::env(NETLIST)
