include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.power.toml"]
design = "designs/mlse_tile.json"

# the same rtl and synthesis as release 1.0. The layout is the released routed tile with spare groups added
[files]
synth = "build/mlse_tile/1_synth.v"
def = "build/mlse_tile_spare/12_final.def"
gds = "build/mlse_tile_spare/final.gds"

# a drop-in for the released tile: outline, pins and their order stay, no released cell moves and the clock tree
# keeps its cells, places and sinks. The spare flip-flops sit on a tie net, not on the tree
[frozen]
start = "build/mlse_tile/12_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare tile drops into the place of the released tile, and its spares and ties are new cells in free sites whose clock pins are tied"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains onto the ports that the rtl declares"

# port budgets: about 40% of the period inside the tile on the spine. the transmit bus is registered beside the
# west edge, so its input has a short path inside and its output the crossing of the whole tile
[[timing.port]]
name = ["dsp_*", "cfg_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.706]

[[timing.port]]
name = ["res_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.706]

[[timing.port]]
name = ["txb_in*"]
modes = ["func"]
input_ns = [0.0, 0.941]

[[timing.port]]
name = ["txb_out*"]
modes = ["func"]
output_ns = [0.0, 0.294]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the tile on its own ports: tables written in two orders, fields that carry no meaning driven at random,
# blocks on shuffled engines and a core reset in traffic
[[extra_bench]]
top = "mlse_tile_tb"
files = ["tests/mlse_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# size of the ECO, bounded from the plan before the first count. 18 groups of ten spares and two ties are 216
# cells, and the hold allowance of 2 um2 is at most 34 of the smallest delay cell (0.058 um2)
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# recovery frees about 30 um2, and the smallest step it takes saves 0.015 um2 (INVx2 to INVx1)
[[goal]]
figure = "cells_resized"
max = 2000

# the 36 tie nets, the nets of the resized cells (at most five signal pins each) and the neighbours that the router
# moves to make way, which release 1.1's ECO counted at about 600
[[goal]]
figure = "nets_rerouted"
max = 11000
