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

# outline at RTL freeze: 5,468 um2 of routed cells (taps, tree, repair and hold cells, no fill) at 52% of the core
# is a core of 10,516 um2, and the one-row ring around it brings the die to about 10,974 um2
[[goal]]
figure = "die_area_um2"
max = 11000
