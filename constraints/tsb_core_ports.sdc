set outside [at_mean_arrival core_clk]

# COMMAND STREAM
set inputs [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -max $command_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $command_delay [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# RECORD STREAM
# rec_ready is the one input with logic behind it. It drives the load enable of
# the record output register, whose tree is budgeted in the plan.
set_input_delay {*}$outside -max $command_delay [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]
set outputs [get_ports {rec_data[*] rec_valid}]
set_output_delay {*}$outside -max $command_delay $outputs
set_output_delay {*}$outside -min 0 $outputs

# SAMPLE STREAM
set outputs [get_ports {smp_data[*] smp_trig}]
set_output_delay {*}$outside -max $sample_delay $outputs
set_output_delay {*}$outside -min 0 $outputs

# TRIGGER
set_output_delay {*}$outside -max $trigger_delay [get_ports trig_out]
set_output_delay {*}$outside -min 0 [get_ports trig_out]

# CORE RESET
# core_rst_n is asynchronous and is synchronized once in tsb_reset. Its input
# delay only makes it a start point, and the bound keeps its wire short.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 400 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous input, so there is no launching edge to hold against.
set_false_path -hold -from [get_ports core_rst_n]
