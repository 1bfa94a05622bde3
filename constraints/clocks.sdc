# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
foreach port [get_ports rx_clk*] {
    create_clock -name [get_name $port] -period $period $port
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
