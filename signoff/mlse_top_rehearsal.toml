include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.power.toml"]
design = "designs/mlse_top_freeze.json"

# the function of release 1.1. The layout is the spare top with spares reconnected by metal, on the spare tile
[files]
synth = "build/mlse_top_freeze/1_synth.v"
def = "build/mlse_top_rehearsal/12_final.def"
gds = "build/mlse_top_rehearsal/final.gds"

# a change in the metal layers alone: the same cells in the same places, fill too, on the spare top's pins and outline
[frozen]
start = "build/mlse_top_spare/12_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "the rehearsal reconnects spares of the spare top by wires alone, as a later fix without new base masks would"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains onto the ports that the rtl declares"

# test ports in functional mode: the top keeps a fifth of the period and the tiles the rest
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.235]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.235]

# no register of the map has a field above bit 23, and the map is word-addressed
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
  "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the apb byte-address bits 1:0 and write-data bits 31:24 reach no register, as the interface's register map defines them"

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile_spare/mlse_tile.lef"
gds = "build/mlse_tile_spare/final.gds"
lib = { slow = "build/mlse_tile_spare/mlse_tile_slow.lib", typical = "build/mlse_tile_spare/mlse_tile_typical.lib", fast = "build/mlse_tile_spare/mlse_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asserted asynchronously and reach only their mlse_reset_sync chains"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.u_apb_reset_sync.u_stage4"]
reason = "the clk half of the register crossing is reset from the apb reset through its own mlse_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.status_request", "u_apb_regs.acknowledge", "u_apb_regs.status_acknowledge", "u_apb_regs.link_open", "u_apb_regs.link_down"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-stage mlse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_apb", "u_apb_regs.freeze_apb", "u_apb_regs.mode_th_apb", "u_apb_regs.tail_th_apb", "u_apb_regs.slicer_apb", "u_apb_regs.target", "u_apb_regs.clear_fallback", "u_apb_regs.status_hold"]
reason = "configuration words are held from their request until its acknowledge returns, and the status word from its acknowledge until the next request"

