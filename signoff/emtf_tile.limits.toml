# Specification limits of the track-finding tile (hardened, placed eight times)
kind = "block"
kit = "asap7"
cells = 36000                     # planned size corrected at RTL freeze: 35,794 cells at six patterns, the fewest accepted

[timing]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8316                # 1.2025 GHz, at least 30 x 40.08 MHz
uncertainty_ns = [0.008, 0.025]   # hold, setup

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[limits]
ir_drop_pct = 0.6                 # tile share of 2.4% at full load (3% at 1.25 x full load)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 9500                        # outline of the frozen RTL at 54% starting utilization (100.5 x 93.7 um)
