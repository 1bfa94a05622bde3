include = "signoff/tsb.limits.toml"
name = "tsb_eco"
design = "designs/tsb_eco.json"

[files]
synth = "build/tsb/synth/tsb.v"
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
lef = "build/tsb_lane_eco/views/tsb_lane.lef"
gds = "build/tsb_lane_eco/final/6_final.gds"
report = "build/signoff/tsb_lane_eco/report.json"
lib = { slow = "build/tsb_lane_eco/views/tsb_lane_modes_slow.lib", typical = "build/tsb_lane_eco/views/tsb_lane_modes_typical.lib", fast = "build/tsb_lane_eco/views/tsb_lane_modes_fast.lib" }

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

# REVISION B
# Goals from the plan's estimate, section Revision B.
[[goal]]
figure = "cell_area_um2"
max = 2250.0

[[goal]]
figure = "wire_length_um"
max = 180000.0

[[goal]]
figure = "power_mw"
max = 155.0

# RELEASE 1.4
# The top is revision B's, with the four lanes of the ECO. Its database,
# netlist and wires are unchanged, so every layer is held. The frozen check
# refuses a start equal to the final layout, so it stands open in
# signoff/pending, and make check-top-frozen compares the two in its place.
[frozen]
start = "build/tsb/final/tsb.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change is inside the lane, which the top takes as a macro with the ECO's views and GDS"
