# -----------------------------------------------------------------------------
# emtf_top.toml : sign-off configuration of the sector top
# -----------------------------------------------------------------------------
include = "signoff/emtf_top.limits.toml"
design  = "designs/emtf_top.json"

[files]
synth = "build/flow/emtf_top/results/asap7/emtf_top/base/1_2_yosys.v"
odb   = "build/flow/emtf_top/results/asap7/emtf_top/base/6_final.odb"
gds   = "build/flow/emtf_top/results/asap7/emtf_top/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/emtf_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/emtf_top/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The lane and track budgets hold in the shift mode too.
[[timing.port]]
name      = ["link_lane*", "link_frame"]
modes     = ["shift"]
input_ns  = [0.0, 0.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = ["trk_data", "trk_valid"]
modes     = ["shift"]
output_ns = [0.0, 0.665]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Each chain port has 60% of the period of its chain's clock outside.
[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0, 60]
output_pct = [0, 60]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "emtf_tile"
lef  = "build/flow/emtf_tile/results/asap7/emtf_tile/base/emtf_tile.lef"
gds  = "build/flow/emtf_tile/results/asap7/emtf_tile/base/6_final.gds"
lib  = { slow = "build/flow/emtf_tile/views/emtf_tile_slow.lib", typical = "build/flow/emtf_tile/views/emtf_tile_typical.lib", fast = "build/flow/emtf_tile/views/emtf_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "link_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through reset_sync"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"
