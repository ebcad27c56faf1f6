# Ophiolite-MLSE top: the specification's limits
kind = "block"
kit = "asap7"
cells = 22000                  # twice the top's own 11,000-cell estimate

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25x peak power (2.4% at 1x, 0.6 tile + 1.8 top)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0               # APB 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on one test clock
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["txb_in*"]
modes = ["func"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["txb_out*"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]          # tester budget, 40% of the shift period
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_decided_symbols_per_cycle"
min = 21.0                     # 17.7 GBd at 850 MHz is 20.8 symbols per cycle

[[goal]]
figure = "bench_txb_latency_cycles"
max = 7

# outline at RTL freeze: two rows of four tiles of at most 11,000 um2 (127.0 x 86.4 um), channels of at most 10 um,
# the 20.2 um spine and the transmit-bus edge columns, about 563 x 193.6 um
[[goal]]
figure = "die_area_um2"
max = 109000
