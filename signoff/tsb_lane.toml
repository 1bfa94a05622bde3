include = "signoff/tsb_lane.limits.toml"
design = "designs/tsb_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/tsb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsb_lane.shift.sdc"]

# PORT BUDGETS
# The lane's own budgets, derived in the plan from the 661 ps boundary budget.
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

[[timing.port]]
name = ["core_rst_n", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.714]

[[timing.port]]
name = ["sample_*", "cfg_rdata*", "cfg_rvalid"]
modes = ["func"]
output_ns = [0.0, 0.714]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1778]
output_ns = [0.0, 0.1778]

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
