# -----------------------------------------------------------------------------
# emtf_top.toml : sign-off configuration of the sector top
# -----------------------------------------------------------------------------
include = "signoff/emtf_top.limits.toml"
design  = "designs/emtf_top.json"

# The tile's views; an early run can name the placed tile's instead. The
# layout is the ECO stage's; a run with -D variant=base judges the routed
# database ahead of it.
[vars]
tile_views = "build/flow/emtf_tile/views"
variant    = "eco"

[files]
synth = "build/flow/emtf_top/results/asap7/emtf_top/base/1_2_yosys.v"
odb   = "build/flow/emtf_top/results/asap7/emtf_top/$variant/6_final.odb"
gds   = "build/flow/emtf_top/results/asap7/emtf_top/$variant/6_final.gds"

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
  ["M9", 30.786, 24.815],
  ["M9", 30.786, 30.815],
  ["M9", 30.786, 36.815],
  ["M9", 24.536, 24.815],
  ["M9", 24.536, 30.815],
  ["M9", 24.536, 36.815],
  ["M9", 30.786, 124.815],
  ["M9", 30.786, 130.815],
  ["M9", 30.786, 136.815],
  ["M9", 24.536, 124.815],
  ["M9", 24.536, 130.815],
  ["M9", 24.536, 136.815],
  ["M9", 30.786, 224.815],
  ["M9", 30.786, 230.815],
  ["M9", 30.786, 236.815],
  ["M9", 24.536, 224.815],
  ["M9", 24.536, 230.815],
  ["M9", 24.536, 236.815],
  ["M9", 80.786, 74.815],
  ["M9", 80.786, 80.815],
  ["M9", 80.786, 86.815],
  ["M9", 74.536, 74.815],
  ["M9", 74.536, 80.815],
  ["M9", 74.536, 86.815],
  ["M9", 80.786, 174.815],
  ["M9", 80.786, 180.815],
  ["M9", 80.786, 186.815],
  ["M9", 74.536, 174.815],
  ["M9", 74.536, 180.815],
  ["M9", 74.536, 186.815],
  ["M9", 130.786, 24.815],
  ["M9", 130.786, 30.815],
  ["M9", 130.786, 36.815],
  ["M9", 124.536, 24.815],
  ["M9", 124.536, 30.815],
  ["M9", 124.536, 36.815],
  ["M9", 130.786, 124.815],
  ["M9", 130.786, 130.815],
  ["M9", 130.786, 136.815],
  ["M9", 124.536, 124.815],
  ["M9", 124.536, 130.815],
  ["M9", 124.536, 136.815],
  ["M9", 130.786, 224.815],
  ["M9", 130.786, 230.815],
  ["M9", 130.786, 236.815],
  ["M9", 124.536, 224.815],
  ["M9", 124.536, 230.815],
  ["M9", 124.536, 236.815],
  ["M9", 180.786, 74.815],
  ["M9", 180.786, 80.815],
  ["M9", 180.786, 86.815],
  ["M9", 174.536, 74.815],
  ["M9", 174.536, 80.815],
  ["M9", 174.536, 86.815],
  ["M9", 180.786, 174.815],
  ["M9", 180.786, 180.815],
  ["M9", 180.786, 186.815],
  ["M9", 174.536, 174.815],
  ["M9", 174.536, 180.815],
  ["M9", 174.536, 186.815],
  ["M9", 230.786, 24.815],
  ["M9", 230.786, 30.815],
  ["M9", 230.786, 36.815],
  ["M9", 224.536, 24.815],
  ["M9", 224.536, 30.815],
  ["M9", 224.536, 36.815],
  ["M9", 230.786, 124.815],
  ["M9", 230.786, 130.815],
  ["M9", 230.786, 136.815],
  ["M9", 224.536, 124.815],
  ["M9", 224.536, 130.815],
  ["M9", 224.536, 136.815],
  ["M9", 230.786, 224.815],
  ["M9", 230.786, 230.815],
  ["M9", 230.786, 236.815],
  ["M9", 224.536, 224.815],
  ["M9", 224.536, 230.815],
  ["M9", 224.536, 236.815],
  ["M9", 280.786, 74.815],
  ["M9", 280.786, 80.815],
  ["M9", 280.786, 86.815],
  ["M9", 274.536, 74.815],
  ["M9", 274.536, 80.815],
  ["M9", 274.536, 86.815],
  ["M9", 280.786, 174.815],
  ["M9", 280.786, 180.815],
  ["M9", 280.786, 186.815],
  ["M9", 274.536, 174.815],
  ["M9", 274.536, 180.815],
  ["M9", 274.536, 186.815],
  ["M9", 330.786, 24.815],
  ["M9", 330.786, 30.815],
  ["M9", 330.786, 36.815],
  ["M9", 324.536, 24.815],
  ["M9", 324.536, 30.815],
  ["M9", 324.536, 36.815],
  ["M9", 330.786, 124.815],
  ["M9", 330.786, 130.815],
  ["M9", 330.786, 136.815],
  ["M9", 324.536, 124.815],
  ["M9", 324.536, 130.815],
  ["M9", 324.536, 136.815],
  ["M9", 330.786, 224.815],
  ["M9", 330.786, 230.815],
  ["M9", 330.786, 236.815],
  ["M9", 324.536, 224.815],
  ["M9", 324.536, 230.815],
  ["M9", 324.536, 236.815],
  ["M9", 380.786, 74.815],
  ["M9", 380.786, 80.815],
  ["M9", 380.786, 86.815],
  ["M9", 374.536, 74.815],
  ["M9", 374.536, 80.815],
  ["M9", 374.536, 86.815],
  ["M9", 380.786, 174.815],
  ["M9", 380.786, 180.815],
  ["M9", 380.786, 186.815],
  ["M9", 374.536, 174.815],
  ["M9", 374.536, 180.815],
  ["M9", 374.536, 186.815],
  ["M9", 430.786, 24.815],
  ["M9", 430.786, 30.815],
  ["M9", 430.786, 36.815],
  ["M9", 424.536, 24.815],
  ["M9", 424.536, 30.815],
  ["M9", 424.536, 36.815],
  ["M9", 430.786, 124.815],
  ["M9", 430.786, 130.815],
  ["M9", 430.786, 136.815],
  ["M9", 424.536, 124.815],
  ["M9", 424.536, 130.815],
  ["M9", 424.536, 136.815],
  ["M9", 430.786, 224.815],
  ["M9", 430.786, 230.815],
  ["M9", 430.786, 236.815],
  ["M9", 424.536, 224.815],
  ["M9", 424.536, 230.815],
  ["M9", 424.536, 236.815],
]
sources.VSS = [
  ["M9", 27.661, 74.815],
  ["M9", 27.661, 80.815],
  ["M9", 27.661, 86.815],
  ["M9", 21.411, 74.815],
  ["M9", 21.411, 80.815],
  ["M9", 21.411, 86.815],
  ["M9", 27.661, 174.815],
  ["M9", 27.661, 180.815],
  ["M9", 27.661, 186.815],
  ["M9", 21.411, 174.815],
  ["M9", 21.411, 180.815],
  ["M9", 21.411, 186.815],
  ["M9", 77.661, 24.815],
  ["M9", 77.661, 30.815],
  ["M9", 77.661, 36.815],
  ["M9", 71.411, 24.815],
  ["M9", 71.411, 30.815],
  ["M9", 71.411, 36.815],
  ["M9", 77.661, 124.815],
  ["M9", 77.661, 130.815],
  ["M9", 77.661, 136.815],
  ["M9", 71.411, 124.815],
  ["M9", 71.411, 130.815],
  ["M9", 71.411, 136.815],
  ["M9", 77.661, 224.815],
  ["M9", 77.661, 230.815],
  ["M9", 77.661, 236.815],
  ["M9", 71.411, 224.815],
  ["M9", 71.411, 230.815],
  ["M9", 71.411, 236.815],
  ["M9", 127.661, 74.815],
  ["M9", 127.661, 80.815],
  ["M9", 127.661, 86.815],
  ["M9", 121.411, 74.815],
  ["M9", 121.411, 80.815],
  ["M9", 121.411, 86.815],
  ["M9", 127.661, 174.815],
  ["M9", 127.661, 180.815],
  ["M9", 127.661, 186.815],
  ["M9", 121.411, 174.815],
  ["M9", 121.411, 180.815],
  ["M9", 121.411, 186.815],
  ["M9", 177.661, 24.815],
  ["M9", 177.661, 30.815],
  ["M9", 177.661, 36.815],
  ["M9", 171.411, 24.815],
  ["M9", 171.411, 30.815],
  ["M9", 171.411, 36.815],
  ["M9", 177.661, 124.815],
  ["M9", 177.661, 130.815],
  ["M9", 177.661, 136.815],
  ["M9", 171.411, 124.815],
  ["M9", 171.411, 130.815],
  ["M9", 171.411, 136.815],
  ["M9", 177.661, 224.815],
  ["M9", 177.661, 230.815],
  ["M9", 177.661, 236.815],
  ["M9", 171.411, 224.815],
  ["M9", 171.411, 230.815],
  ["M9", 171.411, 236.815],
  ["M9", 227.661, 74.815],
  ["M9", 227.661, 80.815],
  ["M9", 227.661, 86.815],
  ["M9", 221.411, 74.815],
  ["M9", 221.411, 80.815],
  ["M9", 221.411, 86.815],
  ["M9", 227.661, 174.815],
  ["M9", 227.661, 180.815],
  ["M9", 227.661, 186.815],
  ["M9", 221.411, 174.815],
  ["M9", 221.411, 180.815],
  ["M9", 221.411, 186.815],
  ["M9", 277.661, 24.815],
  ["M9", 277.661, 30.815],
  ["M9", 277.661, 36.815],
  ["M9", 271.411, 24.815],
  ["M9", 271.411, 30.815],
  ["M9", 271.411, 36.815],
  ["M9", 277.661, 124.815],
  ["M9", 277.661, 130.815],
  ["M9", 277.661, 136.815],
  ["M9", 271.411, 124.815],
  ["M9", 271.411, 130.815],
  ["M9", 271.411, 136.815],
  ["M9", 277.661, 224.815],
  ["M9", 277.661, 230.815],
  ["M9", 277.661, 236.815],
  ["M9", 271.411, 224.815],
  ["M9", 271.411, 230.815],
  ["M9", 271.411, 236.815],
  ["M9", 327.661, 74.815],
  ["M9", 327.661, 80.815],
  ["M9", 327.661, 86.815],
  ["M9", 321.411, 74.815],
  ["M9", 321.411, 80.815],
  ["M9", 321.411, 86.815],
  ["M9", 327.661, 174.815],
  ["M9", 327.661, 180.815],
  ["M9", 327.661, 186.815],
  ["M9", 321.411, 174.815],
  ["M9", 321.411, 180.815],
  ["M9", 321.411, 186.815],
  ["M9", 377.661, 24.815],
  ["M9", 377.661, 30.815],
  ["M9", 377.661, 36.815],
  ["M9", 371.411, 24.815],
  ["M9", 371.411, 30.815],
  ["M9", 371.411, 36.815],
  ["M9", 377.661, 124.815],
  ["M9", 377.661, 130.815],
  ["M9", 377.661, 136.815],
  ["M9", 371.411, 124.815],
  ["M9", 371.411, 130.815],
  ["M9", 371.411, 136.815],
  ["M9", 377.661, 224.815],
  ["M9", 377.661, 230.815],
  ["M9", 377.661, 236.815],
  ["M9", 371.411, 224.815],
  ["M9", 371.411, 230.815],
  ["M9", 371.411, 236.815],
  ["M9", 427.661, 74.815],
  ["M9", 427.661, 80.815],
  ["M9", 427.661, 86.815],
  ["M9", 421.411, 74.815],
  ["M9", 421.411, 80.815],
  ["M9", 421.411, 86.815],
  ["M9", 427.661, 174.815],
  ["M9", 427.661, 180.815],
  ["M9", 427.661, 186.815],
  ["M9", 421.411, 174.815],
  ["M9", 421.411, 180.815],
  ["M9", 421.411, 186.815],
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
          "u_ring_ctl.link_ack", "u_ring_ctl.link_req", "u_ring_ctl.pointer_gray_q",
          "u_ring_ctl.pointer_q[0][6]", "u_ring_ctl.pointer_q[1][6]", "u_ring_ctl.pointer_q[2][6]",
          "u_ring_ctl.pointer_q[3][6]", "u_ring_ctl.started_gray", "u_ring_ctl.started_q[2]", "u_track_tx.groups_gray_q",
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
to     = ["u_config_rx.stage_addr", "u_config_rx.stage_data", "u_config_rx.stage_valid",
          "u_config_rx.weight_write_addr", "u_config_rx.weight_write_data", "u_config_rx.weight_write_valid",
          "u_config_rx.weight_set", "u_config_rx.u_stage_gate.u_icg", "u_config_rx.u_weight_gate.u_icg"]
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
