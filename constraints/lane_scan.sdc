# SCAN
# Chain 0 holds the rx_clk flops and chains 1 to 4 the core_clk flops. The chain
# ports take a fifth of the period in every mode, which is 2 ns in shift at 100 MHz.
set scan_delay [expr {$period / 5}]

set outside [at_mean_arrival rx_clk]
# The chain starts on a falling-edge capture flop, so its input is launched on
# the falling edge too and keeps a whole period.
set_input_delay {*}$outside -clock_fall -max $scan_delay [get_ports {scan_in[0]}]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max $scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival core_clk]
set inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max $scan_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $scan_delay $outputs
set_output_delay {*}$outside -min 0 $outputs
