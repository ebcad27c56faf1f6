include = ["signoff/mlse_tile.limits.toml", "signoff/mlse_tile.power.toml"]
design = "designs/mlse_tile.json"

# the same rtl and synthesis as release 1.0. The layout is the spare tile with spares reconnected by metal
[files]
synth = "build/mlse_tile/1_synth.v"
def = "build/mlse_tile_rehearsal/12_final.def"
gds = "build/mlse_tile_rehearsal/final.gds"

# a change in the metal layers alone: the same cells in the same places, fill too, on the spare tile's pins and outline
[frozen]
start = "build/mlse_tile_spare/12_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the rehearsal reconnects spares of the spare tile by wires alone, as a later fix without new base masks would"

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

