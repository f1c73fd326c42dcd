# Specification limits of the sector top
kind = "block"
kit = "asap7"
cells = 48000                     # planned size corrected at RTL freeze: 48,173 own cells of the frozen RTL

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8316                # 1.2025 GHz, at least 30 x 40.08 MHz
uncertainty_ns = [0.008, 0.025]   # hold, setup

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 1.6633                # 601.2 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift on both clock ports
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["link_lane*", "link_frame"]
modes = ["func"]
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["trk_data", "trk_valid"]
modes = ["func"]
output_ns = [0.0, 0.665]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 1.8                 # top share of 2.4% at full load (3% at 1.25 x full load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.5  # image SRAM accessed every cycle
macro_mw.fakeram7_256x32 = 2.0    # weight SRAM accessed every cycle

[[goal]]
figure = "bench_cycles_per_crossing"
max = 30

[[goal]]
figure = "bench_latency_cycles"
max = 120

[[goal]]
figure = "die_area_um2"
max = 120000                      # two rows of four tiles, 10 um channels and a 54 um spine (452.2 x 261.6 um)
