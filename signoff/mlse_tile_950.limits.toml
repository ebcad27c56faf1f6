# Ophiolite-MLSE tile, 950 MHz speed grade: the specification's limits
# the same tile as release 1.0, in the same outline, with the core clock at 950 MHz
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
period_ns = 1.052              # 950 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# the outline of release 1.0: the grade drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 11000
