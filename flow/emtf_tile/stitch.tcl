# -----------------------------------------------------------------------------
# stitch.tcl : emtf_tile scan chains, one per vertical stripe
# -----------------------------------------------------------------------------
source flow/common/scan_stitch.tcl

set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set band [expr {round(2.16 * $dbu)}]

set chain 0
foreach stripe [scan_stripes [scan_flops] $::env(EMTF_SCAN_CHAINS)] {
  scan_stitch [scan_group [scan_order $stripe $band]] "scan_in\[$chain\]" "scan_out\[$chain\]"
  incr chain
}
