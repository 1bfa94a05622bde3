include = "signoff/tsb_lane.limits.toml"
design = "designs/tsb_lane.json"

[files]
synth = "build/tsb_lane/synth/tsb_lane.v"
def = "build/tsb_lane/final/tsb_lane.def"
gds = "build/tsb_lane/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb_lane.shift.sdc"]

# PORT BUDGETS
# The lane keeps 200 ps of each configuration-bus path and 150 ps of each
# sample path, at both grades (plan, "Revision C").
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rx_data*", "rx_frame"]
modes = ["func"]
input_ns = [0.127, 0.318]
against = "pin"
both_edges = true

# The top launches the configuration bus at least 20 ps after the mean
# arrival (constraints/lane_credit.sdc), in both modes, and its flat timing
# holds it to that.
[[timing.port]]
name = ["core_rst_n", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.02, 0.6639]

[[timing.port]]
name = ["cfg_rdata*", "cfg_rvalid"]
modes = ["func"]
output_ns = [0.0, 0.6639]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
output_ns = [0.0, 0.7139]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

[[timing.port]]
name = ["core_rst_n", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["shift"]
input_ns = [0.02, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL only declares the ports"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "the lane's widest register has 17 bits, and the bus keeps the top's 32-bit width, so the upper read bits are 0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the lane's widest register has 17 bits, and the bus keeps the top's 32-bit width, so the upper write bits are not used"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.read_gray", "u_elastic.read_ready", "u_elastic.overflow_rx", "u_elastic.u_sync_rx_reset.stable"]
reason = "Gray pointers of the elastic buffer, its reset handshake flag, the link side's overflow flag and the link side's synchronized reset, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_elastic.u_sync_rx_reset.meta"]
reason = "the link reset is asynchronous at the pin and is synchronized in the rx_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.g_entry[*].value"]
to = ["u_elastic.word"]
reason = "elastic buffer entries, read only after the synchronized write pointer shows them written"

# GOALS
# From the plan's estimates, section Revision C, with the wire goal of
# section Revision E.
[[goal]]
figure = "cell_area_um2"
max = 3300.0

[[goal]]
figure = "wire_length_um"
max = 88500.0

[[goal]]
figure = "power_mw"
max = 10.4

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005
