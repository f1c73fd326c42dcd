# -----------------------------------------------------------------------------
# pdn.tcl : emtf_top grid from the M9 bump straps to the rails
# -----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array, centred on the die at the bump pitch
source flow/emtf_top/bumps.tcl
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set pitch  $::env(EMTF_BUMP_PITCH)
set bump_x [bump_start [expr {[[$block getDieArea] dx] / $dbu}] $pitch 16.0]
set bump_y [bump_start [expr {[[$block getDieArea] dy] / $dbu}] $pitch 16.0]

# Bump straps
# Eight VDD and VSS pairs to a bump pitch on M8 and M9, with a pair centred
# under every bump row and column, so that each 16 um pad covers two straps
# of its own rail.
set bump_width   1.6
set bump_pair    [expr {$pitch / 8.0}]
set bump_spacing [expr {$bump_pair / 2 - $bump_width}]
proc strap_offset {bump start pair} {
  set first [expr {$bump - $pair / 4 - $start}]
  return [expr {$first - $pair * floor($first / $pair)}]
}
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails and M6 straps as in the tile; M7 over tiles and spine alike
# M5 is at half the tile's pitch. The row pieces between the image SRAMs are
# fed from one side only, and at 5.4 um their far cells dropped 8.7 mV.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width $bump_width -spacing $bump_spacing -pitch $bump_pair \
  -offset [strap_offset $bump_y $core_y $bump_pair] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $bump_width -spacing $bump_spacing -pitch $bump_pair \
  -offset [strap_offset $bump_x $core_x $bump_pair] -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at the default cut pitch break the deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# The tile's supply pins are its M6 straps, reached from the M7 straps above.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells emtf_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# Their supply pins are M4 bars, reached from M5 straps of their own at
# 1.08 um. One core strap per rail crossed an image SRAM, which then dropped
# 14 to 17 mV. The core's M6 straps take the current up.
define_pdn_grid -name srams -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
