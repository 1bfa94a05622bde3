# A budget left on the sign-off helper. The plain session has no such
# procedure, so it must stop on the unknown command.
set_output_delay {*}[at_mean_arrival core_clk] -max 400 [get_ports scan_out[1]]
