# A link clock with 50 ps more jitter on both edges. Every setup and hold
# window slack of the capture falls by 50 ps, so a balanced capture near
# 65 ps falls to about 15 ps, under the 25 ps floor, while each lane's
# setup and hold stay as close as before.
set_clock_uncertainty -setup 75 [get_clocks rx_clk*]
set_clock_uncertainty -hold 58 [get_clocks rx_clk*]
