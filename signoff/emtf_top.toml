# -----------------------------------------------------------------------------
# emtf_top.toml : sign-off configuration of the sector top
# -----------------------------------------------------------------------------
include = "signoff/emtf_top.limits.toml"
design  = "designs/emtf_top.json"

# The tile's views; an early run can name the placed tile's instead.
[vars]
tile_views = "build/flow/emtf_tile/views"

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

# Each chain port has 40% of the period of its chain's clock outside. The
# tile chains run from these ports straight to the tiles' own chain ports,
# which keep 60% outside for the wire across the top, so 40% holds in func.
[[timing.port]]
name       = ["scan_in", "scan_out"]
input_pct  = [0, 40]
output_pct = [0, 40]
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
lef  = "$tile_views/emtf_tile.lef"
gds  = "$tile_views/emtf_tile.gds"
lib  = { slow = "$tile_views/emtf_tile_slow.lib", typical = "$tile_views/emtf_tile_typical.lib", fast = "$tile_views/emtf_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
# Each rail is fed at points on its own M9 straps under each of its bumps,
# within a 16 um pad, on the 50 um bump array. The lists below are printed by
# flow/emtf_top/sources.tcl from the floorplan database.
[power]
sources.VDD = [
  ["M9", 35.970, 2.245],
  ["M9", 35.970, 8.245],
  ["M9", 35.970, 14.245],
  ["M9", 29.720, 2.245],
  ["M9", 29.720, 8.245],
  ["M9", 29.720, 14.245],
  ["M9", 35.970, 102.245],
  ["M9", 35.970, 108.245],
  ["M9", 35.970, 114.245],
  ["M9", 29.720, 102.245],
  ["M9", 29.720, 108.245],
  ["M9", 29.720, 114.245],
  ["M9", 35.970, 202.245],
  ["M9", 35.970, 208.245],
  ["M9", 35.970, 214.245],
  ["M9", 29.720, 202.245],
  ["M9", 29.720, 208.245],
  ["M9", 29.720, 214.245],
  ["M9", 85.970, 52.245],
  ["M9", 85.970, 58.245],
  ["M9", 85.970, 64.245],
  ["M9", 79.720, 52.245],
  ["M9", 79.720, 58.245],
  ["M9", 79.720, 64.245],
  ["M9", 85.970, 152.245],
  ["M9", 85.970, 158.245],
  ["M9", 85.970, 164.245],
  ["M9", 79.720, 152.245],
  ["M9", 79.720, 158.245],
  ["M9", 79.720, 164.245],
  ["M9", 85.970, 252.245],
  ["M9", 85.970, 258.245],
  ["M9", 85.970, 264.245],
  ["M9", 79.720, 252.245],
  ["M9", 79.720, 258.245],
  ["M9", 79.720, 264.245],
  ["M9", 135.970, 2.245],
  ["M9", 135.970, 8.245],
  ["M9", 135.970, 14.245],
  ["M9", 129.720, 2.245],
  ["M9", 129.720, 8.245],
  ["M9", 129.720, 14.245],
  ["M9", 135.970, 102.245],
  ["M9", 135.970, 108.245],
  ["M9", 135.970, 114.245],
  ["M9", 129.720, 102.245],
  ["M9", 129.720, 108.245],
  ["M9", 129.720, 114.245],
  ["M9", 135.970, 202.245],
  ["M9", 135.970, 208.245],
  ["M9", 135.970, 214.245],
  ["M9", 129.720, 202.245],
  ["M9", 129.720, 208.245],
  ["M9", 129.720, 214.245],
  ["M9", 185.970, 52.245],
  ["M9", 185.970, 58.245],
  ["M9", 185.970, 64.245],
  ["M9", 179.720, 52.245],
  ["M9", 179.720, 58.245],
  ["M9", 179.720, 64.245],
  ["M9", 185.970, 152.245],
  ["M9", 185.970, 158.245],
  ["M9", 185.970, 164.245],
  ["M9", 179.720, 152.245],
  ["M9", 179.720, 158.245],
  ["M9", 179.720, 164.245],
  ["M9", 185.970, 252.245],
  ["M9", 185.970, 258.245],
  ["M9", 185.970, 264.245],
  ["M9", 179.720, 252.245],
  ["M9", 179.720, 258.245],
  ["M9", 179.720, 264.245],
  ["M9", 235.970, 2.245],
  ["M9", 235.970, 8.245],
  ["M9", 235.970, 14.245],
  ["M9", 229.720, 2.245],
  ["M9", 229.720, 8.245],
  ["M9", 229.720, 14.245],
  ["M9", 235.970, 102.245],
  ["M9", 235.970, 108.245],
  ["M9", 235.970, 114.245],
  ["M9", 229.720, 102.245],
  ["M9", 229.720, 108.245],
  ["M9", 229.720, 114.245],
  ["M9", 235.970, 202.245],
  ["M9", 235.970, 208.245],
  ["M9", 235.970, 214.245],
  ["M9", 229.720, 202.245],
  ["M9", 229.720, 208.245],
  ["M9", 229.720, 214.245],
  ["M9", 285.970, 52.245],
  ["M9", 285.970, 58.245],
  ["M9", 285.970, 64.245],
  ["M9", 279.720, 52.245],
  ["M9", 279.720, 58.245],
  ["M9", 279.720, 64.245],
  ["M9", 285.970, 152.245],
  ["M9", 285.970, 158.245],
  ["M9", 285.970, 164.245],
  ["M9", 279.720, 152.245],
  ["M9", 279.720, 158.245],
  ["M9", 279.720, 164.245],
  ["M9", 285.970, 252.245],
  ["M9", 285.970, 258.245],
  ["M9", 285.970, 264.245],
  ["M9", 279.720, 252.245],
  ["M9", 279.720, 258.245],
  ["M9", 279.720, 264.245],
  ["M9", 335.970, 2.245],
  ["M9", 335.970, 8.245],
  ["M9", 335.970, 14.245],
  ["M9", 329.720, 2.245],
  ["M9", 329.720, 8.245],
  ["M9", 329.720, 14.245],
  ["M9", 335.970, 102.245],
  ["M9", 335.970, 108.245],
  ["M9", 335.970, 114.245],
  ["M9", 329.720, 102.245],
  ["M9", 329.720, 108.245],
  ["M9", 329.720, 114.245],
  ["M9", 335.970, 202.245],
  ["M9", 335.970, 208.245],
  ["M9", 335.970, 214.245],
  ["M9", 329.720, 202.245],
  ["M9", 329.720, 208.245],
  ["M9", 329.720, 214.245],
  ["M9", 385.970, 52.245],
  ["M9", 385.970, 58.245],
  ["M9", 385.970, 64.245],
  ["M9", 379.720, 52.245],
  ["M9", 379.720, 58.245],
  ["M9", 379.720, 64.245],
  ["M9", 385.970, 152.245],
  ["M9", 385.970, 158.245],
  ["M9", 385.970, 164.245],
  ["M9", 379.720, 152.245],
  ["M9", 379.720, 158.245],
  ["M9", 379.720, 164.245],
  ["M9", 385.970, 252.245],
  ["M9", 385.970, 258.245],
  ["M9", 385.970, 264.245],
  ["M9", 379.720, 252.245],
  ["M9", 379.720, 258.245],
  ["M9", 379.720, 264.245],
  ["M9", 435.970, 2.245],
  ["M9", 435.970, 8.245],
  ["M9", 435.970, 14.245],
  ["M9", 429.720, 2.245],
  ["M9", 429.720, 8.245],
  ["M9", 429.720, 14.245],
  ["M9", 435.970, 102.245],
  ["M9", 435.970, 108.245],
  ["M9", 435.970, 114.245],
  ["M9", 429.720, 102.245],
  ["M9", 429.720, 108.245],
  ["M9", 429.720, 114.245],
  ["M9", 435.970, 202.245],
  ["M9", 435.970, 208.245],
  ["M9", 435.970, 214.245],
  ["M9", 429.720, 202.245],
  ["M9", 429.720, 208.245],
  ["M9", 429.720, 214.245],
]
sources.VSS = [
  ["M9", 32.845, 52.245],
  ["M9", 32.845, 58.245],
  ["M9", 32.845, 64.245],
  ["M9", 26.595, 52.245],
  ["M9", 26.595, 58.245],
  ["M9", 26.595, 64.245],
  ["M9", 32.845, 152.245],
  ["M9", 32.845, 158.245],
  ["M9", 32.845, 164.245],
  ["M9", 26.595, 152.245],
  ["M9", 26.595, 158.245],
  ["M9", 26.595, 164.245],
  ["M9", 32.845, 252.245],
  ["M9", 32.845, 258.245],
  ["M9", 32.845, 264.245],
  ["M9", 26.595, 252.245],
  ["M9", 26.595, 258.245],
  ["M9", 26.595, 264.245],
  ["M9", 82.845, 2.245],
  ["M9", 82.845, 8.245],
  ["M9", 82.845, 14.245],
  ["M9", 76.595, 2.245],
  ["M9", 76.595, 8.245],
  ["M9", 76.595, 14.245],
  ["M9", 82.845, 102.245],
  ["M9", 82.845, 108.245],
  ["M9", 82.845, 114.245],
  ["M9", 76.595, 102.245],
  ["M9", 76.595, 108.245],
  ["M9", 76.595, 114.245],
  ["M9", 82.845, 202.245],
  ["M9", 82.845, 208.245],
  ["M9", 82.845, 214.245],
  ["M9", 76.595, 202.245],
  ["M9", 76.595, 208.245],
  ["M9", 76.595, 214.245],
  ["M9", 132.845, 52.245],
  ["M9", 132.845, 58.245],
  ["M9", 132.845, 64.245],
  ["M9", 126.595, 52.245],
  ["M9", 126.595, 58.245],
  ["M9", 126.595, 64.245],
  ["M9", 132.845, 152.245],
  ["M9", 132.845, 158.245],
  ["M9", 132.845, 164.245],
  ["M9", 126.595, 152.245],
  ["M9", 126.595, 158.245],
  ["M9", 126.595, 164.245],
  ["M9", 132.845, 252.245],
  ["M9", 132.845, 258.245],
  ["M9", 132.845, 264.245],
  ["M9", 126.595, 252.245],
  ["M9", 126.595, 258.245],
  ["M9", 126.595, 264.245],
  ["M9", 182.845, 2.245],
  ["M9", 182.845, 8.245],
  ["M9", 182.845, 14.245],
  ["M9", 176.595, 2.245],
  ["M9", 176.595, 8.245],
  ["M9", 176.595, 14.245],
  ["M9", 182.845, 102.245],
  ["M9", 182.845, 108.245],
  ["M9", 182.845, 114.245],
  ["M9", 176.595, 102.245],
  ["M9", 176.595, 108.245],
  ["M9", 176.595, 114.245],
  ["M9", 182.845, 202.245],
  ["M9", 182.845, 208.245],
  ["M9", 182.845, 214.245],
  ["M9", 176.595, 202.245],
  ["M9", 176.595, 208.245],
  ["M9", 176.595, 214.245],
  ["M9", 232.845, 52.245],
  ["M9", 232.845, 58.245],
  ["M9", 232.845, 64.245],
  ["M9", 226.595, 52.245],
  ["M9", 226.595, 58.245],
  ["M9", 226.595, 64.245],
  ["M9", 232.845, 152.245],
  ["M9", 232.845, 158.245],
  ["M9", 232.845, 164.245],
  ["M9", 226.595, 152.245],
  ["M9", 226.595, 158.245],
  ["M9", 226.595, 164.245],
  ["M9", 232.845, 252.245],
  ["M9", 232.845, 258.245],
  ["M9", 232.845, 264.245],
  ["M9", 226.595, 252.245],
  ["M9", 226.595, 258.245],
  ["M9", 226.595, 264.245],
  ["M9", 282.845, 2.245],
  ["M9", 282.845, 8.245],
  ["M9", 282.845, 14.245],
  ["M9", 276.595, 2.245],
  ["M9", 276.595, 8.245],
  ["M9", 276.595, 14.245],
  ["M9", 282.845, 102.245],
  ["M9", 282.845, 108.245],
  ["M9", 282.845, 114.245],
  ["M9", 276.595, 102.245],
  ["M9", 276.595, 108.245],
  ["M9", 276.595, 114.245],
  ["M9", 282.845, 202.245],
  ["M9", 282.845, 208.245],
  ["M9", 282.845, 214.245],
  ["M9", 276.595, 202.245],
  ["M9", 276.595, 208.245],
  ["M9", 276.595, 214.245],
  ["M9", 332.845, 52.245],
  ["M9", 332.845, 58.245],
  ["M9", 332.845, 64.245],
  ["M9", 326.595, 52.245],
  ["M9", 326.595, 58.245],
  ["M9", 326.595, 64.245],
  ["M9", 332.845, 152.245],
  ["M9", 332.845, 158.245],
  ["M9", 332.845, 164.245],
  ["M9", 326.595, 152.245],
  ["M9", 326.595, 158.245],
  ["M9", 326.595, 164.245],
  ["M9", 332.845, 252.245],
  ["M9", 332.845, 258.245],
  ["M9", 332.845, 264.245],
  ["M9", 326.595, 252.245],
  ["M9", 326.595, 258.245],
  ["M9", 326.595, 264.245],
  ["M9", 382.845, 2.245],
  ["M9", 382.845, 8.245],
  ["M9", 382.845, 14.245],
  ["M9", 376.595, 2.245],
  ["M9", 376.595, 8.245],
  ["M9", 376.595, 14.245],
  ["M9", 382.845, 102.245],
  ["M9", 382.845, 108.245],
  ["M9", 382.845, 114.245],
  ["M9", 376.595, 102.245],
  ["M9", 376.595, 108.245],
  ["M9", 376.595, 114.245],
  ["M9", 382.845, 202.245],
  ["M9", 382.845, 208.245],
  ["M9", 382.845, 214.245],
  ["M9", 376.595, 202.245],
  ["M9", 376.595, 208.245],
  ["M9", 376.595, 214.245],
  ["M9", 432.845, 52.245],
  ["M9", 432.845, 58.245],
  ["M9", 432.845, 64.245],
  ["M9", 426.595, 52.245],
  ["M9", 426.595, 58.245],
  ["M9", 426.595, 64.245],
  ["M9", 432.845, 152.245],
  ["M9", 432.845, 158.245],
  ["M9", 432.845, 164.245],
  ["M9", 426.595, 152.245],
  ["M9", 426.595, 158.245],
  ["M9", 426.595, 164.245],
  ["M9", 432.845, 252.245],
  ["M9", 432.845, 258.245],
  ["M9", 432.845, 264.245],
  ["M9", 426.595, 252.245],
  ["M9", 426.595, 258.245],
  ["M9", 426.595, 264.245],
]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["trk_data[4]", "trk_data[5]", "trk_data[6]", "trk_data[7]", "trk_data[8]", "trk_data[9]",
          "trk_data[10]", "trk_data[11]"]
reason = "bits 11:4 are 0 in both the track word and the status word of the interface specification's output words"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_rx.read_gray_q", "u_config_rx.read_q[3]", "u_config_rx.write_gray_q",
          "u_config_rx.write_q[3]", "u_replay.core_ack", "u_replay.core_req", "u_replay.release_gray",
          "u_replay.release_q[2]", "u_ring_ctl.completed_gray", "u_ring_ctl.completed_q[2]",
          "u_ring_ctl.link_ack", "u_ring_ctl.link_req", "u_ring_ctl.pointer_gray_q", "u_ring_ctl.pointer_q",
          "u_ring_ctl.started_gray", "u_ring_ctl.started_q[2]", "u_track_tx.groups_gray_q",
          "u_track_tx.groups_q[2]"]
reason = "Gray counts and a request and acknowledge pair into sync_2ff; the top bit of each Gray count is its binary count's top bit, which synthesis merges"

[[crossing]]
scheme = "qualified"
from   = ["u_track_tx.g_entry[*].entry_q"]
to     = ["u_track_tx.groups_read_q", "u_track_tx.track_sending", "u_track_tx.trk_data"]
reason = "track FIFO words, read on link_clk once the synchronized group count shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_ctl.g_entry[*].entry_number_q", "u_ring_ctl.g_entry[*].entry_end_q"]
to     = ["u_replay.current_number_q", "u_replay.current_end_q"]
reason = "end-pointer table entries, read on core_clk once the synchronized completed count shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_config_rx.g_entry[*].entry_q"]
reason = "configuration FIFO words, read on core_clk once the synchronized write pointer shows them written"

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

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
# The directed case (ring overflow, single-station candidates, the fourth
# candidate of each half of a tile row) joins the mutant and coverage runs.
[[extra_bench]]
top      = "emtf_top_tb"
files    = ["macros/fakeregfile_64x64.sv",
            "macros/fakeram7_256x32.sv",
            "tb/emtf_top_tb.sv"]
plusargs = ["+test=directed"]
