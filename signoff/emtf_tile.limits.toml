# Specification limits of the track-finding tile (hardened, placed eight times)
kind = "block"
kit = "asap7"
cells = 52000                     # ceiling: twice the 26,000-cell estimate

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
