# LANE HOLD CREDIT
# The top's launch flops and wires reach the lane's core-side inputs at least
# this long after the mean core_clk arrival at FF, in both modes (47.8 ps in
# revision B). The top's flat timing holds them to it.
set hold_credit 20
