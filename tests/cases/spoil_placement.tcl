# -----------------------------------------------------------------------------
# spoil_placement.tcl : placed tile with faults for the placement checks
# -----------------------------------------------------------------------------
# Usage: openroad -exit tests/cases/spoil_placement.tcl (RESULTS and SPOILED in the environment)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*] {
  if {![string match *FAKE* $lib] && ![string match *SRAM* $lib]} {
    read_liberty $lib
  }
}
read_db $::env(RESULTS)/3_place.odb
read_lef $platform/lef/fakeram7_256x32.lef
file mkdir $::env(SPOILED)

# Constraints without the scan ports' delays and with a name that matches nothing
set original [open constraints/emtf_tile/flow.sdc]
set text [string map {"source constraints/emtf_tile/scan.sdc" ""} [read $original]]
close $original
set sdc [open $::env(SPOILED)/spoiled.sdc w]
puts $sdc $text
puts $sdc "set_false_path -to \[get_ports no_such_port\]"
close $sdc
set ::env(EMTF_SDC) $::env(SPOILED)/spoiled.sdc

# Macro turned on its side across the core edge
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_256x32] spoiled_macro]
$macro setOrient R90
$macro setLocation 0 0
$macro setPlacementStatus PLACED

# Cell whose supplies no rule connects
foreach rule [$block getGlobalConnects] {
  odb::dbGlobalConnect_destroy $rule
}
set loose [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] spoiled_buffer]
$loose setLocation 20000 20000
$loose setPlacementStatus PLACED

source flow/common/checks.tcl
