include = ["signoff/tsb.limits.toml", "signoff/tsb_eco.except.toml"]
name = "tsb_eco"
design = "designs/tsb_eco.json"

[files]
synth = "build/tsb_eco/synth/tsb.v"
def = "build/tsb_eco/final/tsb.def"
gds = "build/tsb_eco/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb.shift.sdc"]


[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "tsb_lane"
lef = "build/tsb_lane/views/tsb_lane.lef"
gds = "build/tsb_lane/final/6_final.gds"
lib = { slow = "build/tsb_lane/views/tsb_lane_modes_slow.lib", typical = "build/tsb_lane/views/tsb_lane_modes_typical.lib", fast = "build/tsb_lane/views/tsb_lane_modes_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL only declares the ports"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_sync.meta"]
reason = "the core reset is asynchronous at the pin and is synchronized once in the reset unit"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each link reset goes straight to its lane, which synchronizes it in its rx_clk domain; the lane's own crossing check proves that synchronizer"

[[crossing]]
scheme = "static"
from = ["u_lane*.cfg_rdata"]
to = ["u_command.lane_answer"]
reason = "only cfg_rdata[31:17] appear here: they are tied to 0 inside the lane, whose widest register has 17 bits, so its timing view gives them no arc"

# RELEASE 1.1
# The change is an ECO on the routed 1.0 top, which make rebuilds from the
# unchanged sources. The exceptions are in the included file that the ECO's
# record writes.
[frozen]
start = "build/tsb/final/tsb.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the 48 flops of HOLDOFF[31:16], holdoff_reg[31:16] and remaining[31:16] are new, so each adds a clock-tree sink; the cells removed fed only the old next-state logic of response_data[31:16] and blocked, and were left with no load"

# ECO SIZE
# The bounds follow the estimate in the plan, section Release 1.1 ECO.
[[goal]]
figure = "cells_added"
max = 890

[[goal]]
figure = "cells_removed"
max = 225

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3200
