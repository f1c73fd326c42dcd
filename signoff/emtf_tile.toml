# -----------------------------------------------------------------------------
# emtf_tile.toml : sign-off configuration of the track-finding tile
# -----------------------------------------------------------------------------
include = "signoff/emtf_tile.limits.toml"
design  = "designs/emtf_tile.json"

[files]
synth = "build/flow/emtf_tile/results/asap7/emtf_tile/base/1_2_yosys.v"
odb   = "build/flow/emtf_tile/results/asap7/emtf_tile/base/6_final.odb"
gds   = "build/flow/emtf_tile/results/asap7/emtf_tile/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/emtf_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emtf_tile/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The transfer strobes also enable the pin clock gates, which are clocked
# ahead of the registers, so the top keeps 35% of the period for them. Every
# other input is registered at the pin and every output leaves a register,
# with 60% outside.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 35]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = ["hit_row*", "hit_col*", "hit_bank", "swp_row*", "swp_bank", "swp_enable",
              "cfg_addr*", "cfg_data*", "tile_id*", "core_rst_n", "halo_*", "scan_*"]
input_pct  = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cand_data[24]"]
reason = "bit 24 of the candidate word is 0 by the interface specification's candidate word layout"
