# A delay on a port that neither level has. The plain session must stop on
# the unmatched name.
set_input_delay -clock core_clk -max 100 [get_ports cfg_strobe]
