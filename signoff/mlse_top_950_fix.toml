include = ["signoff/mlse_top_950.limits.toml", "signoff/mlse_top.power.toml"]
design = "designs/mlse_top_950_fix.json"

# the function of release 1.1 with the window rule of release 1.4. The layout is the grade's top of release 1.2 with
# the window patch and plain first stages in its synchronisers, on the grade's tile
[files]
synth = "build/mlse_top_fix/1_synth.v"
def = "build/mlse_top_950_fix/12_final.def"
gds = "build/mlse_top_950_fix/final.gds"

# a drop-in for the grade's top, whose pins, their order and the outline are release 1.0's. No released cell moves and
# the clock tree keeps its cells, places and sinks. The six first stages of the synchronisers keep their names,
# places and leaves as plain flip-flops
[frozen]
start = "build/mlse_top_950/12_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tail_estimator.window_length*"]
reason = "the four flip-flops of the window length are new sinks of the tree's existing leaves"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top_950.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains onto the ports that the rtl declares"

# test ports in functional mode: the released budgets, since the chip's test logic ahead of the pins does not change with the grade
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
lef = "build/mlse_tile_950/mlse_tile.lef"
gds = "build/mlse_tile_950/final.gds"
lib = { slow = "build/mlse_tile_950/mlse_tile_slow.lib", typical = "build/mlse_tile_950/mlse_tile_typical.lib", fast = "build/mlse_tile_950/mlse_tile_fast.lib" }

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

# size of the ECO, as in release 1.4: 19 gates and 4 flip-flops added, none removed or moved, the six first stages
# resized. The router rips up and routes again neighbours in the regions that it works on
[[goal]]
figure = "cells_added"
max = 23

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 1000
