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
# Every tile input is registered at the pin and every output leaves a
# register, so the outside share of each port path is 60% of the period.
[[timing.port]]
name       = ["*"]
input_pct  = [0, 60]
output_pct = [0, 60]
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
