include = ["signoff/mlse_tile_950.limits.toml", "signoff/mlse_tile.power.toml"]
design = "designs/mlse_tile_950.json"

# the same rtl and synthesis as release 1.0. The grade's layout is the released routed tile with its speed ECO
[files]
synth = "build/mlse_tile/1_synth.v"
def = "build/mlse_tile_950/12_final.def"
gds = "build/mlse_tile_950/final.gds"

# a drop-in for the tile of release 1.0: the chip's floorplan places the same abstract
[frozen]
start = "build/mlse_tile/12_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops into the place of the released tile, so its outline and every pin shape and order stay as released"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile_950.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains onto the ports that the rtl declares"

# port budgets: the spine keeps the released 60% of the period outside the tile, which flat timing of the released
# layouts at 1.052 ns meets with over 600 ps to spare. The transmit bus keeps its released shares too
[[timing.port]]
name = ["dsp_*", "cfg_*", "rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.632]

[[timing.port]]
name = ["res_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.632]

[[timing.port]]
name = ["txb_in*"]
modes = ["func"]
input_ns = [0.0, 0.842]

[[timing.port]]
name = ["txb_out*"]
modes = ["func"]
output_ns = [0.0, 0.263]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[extra_bench]]
top = "mlse_tile_tb"
files = ["tests/mlse_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
