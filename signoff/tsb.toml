include = "signoff/tsb.limits.toml"
design = "designs/tsb.json"

[files]
synth = "build/tsb/synth/tsb.v"
def = "build/tsb/final/tsb.def"
gds = "build/tsb/final/6_final.gds"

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
# The lane's own sign-off of the same grade gives its power at this period.
report = "build/signoff/tsb_lane/report.json"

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

# GOALS
# From the plan's estimates, section Revision C, with the wire goal of
# section Revision E.
[[goal]]
figure = "cell_area_um2"
max = 2250.0

[[goal]]
figure = "wire_length_um"
max = 184000.0

[[goal]]
figure = "power_mw"
max = 158.0

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
