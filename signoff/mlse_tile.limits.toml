# Ophiolite-MLSE tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # twice the 24,000-cell estimate

[limits]
ir_drop_pct = 0.6              # tile share of 3% at 1.25x peak power (2.4% at 1x, 0.6 tile + 1.8 top)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]
