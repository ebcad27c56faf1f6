# Ophiolite-MLSE top, 950 MHz speed grade: the specification's limits
# the function of release 1.1 in the outline and on the pins of release 1.0, with the core clock at 950 MHz. The
# neighbours' delays to and from the pins do not change with the grade, so the port budgets are those of 850 MHz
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
period_ns = 1.052              # 950 MHz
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
min = 21.0                     # as at 850 MHz: the detector's rate a cycle does not change with the grade

[[goal]]
figure = "bench_txb_latency_cycles"
max = 7

# the outline of release 1.0
[[goal]]
figure = "die_area_um2"
max = 109000
