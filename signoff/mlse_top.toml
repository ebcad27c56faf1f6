include = ["signoff/mlse_top.limits.toml", "signoff/mlse_top.power.toml"]
design = "designs/mlse_top.json"

[files]
synth = "build/mlse_top/1_synth.v"
def = "build/mlse_top/12_final.def"
gds = "build/mlse_top/final.gds"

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

[[macro]]
name = "mlse_tile"
lef = "build/mlse_tile/mlse_tile.lef"
gds = "build/mlse_tile/final.gds"
lib = { slow = "build/mlse_tile/mlse_tile_slow.lib", typical = "build/mlse_tile/mlse_tile_typical.lib", fast = "build/mlse_tile/mlse_tile_fast.lib" }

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
from = ["u_apb_regs.request", "u_apb_regs.status_request", "u_apb_regs.acknowledge", "u_apb_regs.status_acknowledge", "u_apb_regs.alive"]
reason = "request and acknowledge toggles of the configuration and status handshakes, each through a two-stage mlse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_apb", "u_apb_regs.mode_th_apb", "u_apb_regs.tail_th_apb", "u_apb_regs.slicer_apb", "u_apb_regs.target", "u_apb_regs.clear_fallback", "u_apb_regs.status_hold"]
reason = "configuration words are held from their request until its acknowledge returns, and the status word from its acknowledge until the next request"
