# The lane's flow constraints with two faults that the flow check must
# catch: a delay on a port that does not exist, and an output left without
# its delay.
source constraints/tsb_lane.flow.sdc
set_output_delay -clock core_clk 100 [get_ports sample_flag]
unset_output_delay -clock core_clk [get_ports sample_valid]
