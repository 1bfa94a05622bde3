.. Written by make capture-paths (scripts/plan/capture_paths.tcl) on run 44's build, release 2.1, for the lines that were release 2.0's worst.

Capture paths
=============

Timed flat on the sign-off netlists of both levels of run 44, with their parasitics.

rx_data0[11] into u_capture.fall[11]$_DFF_N_, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data0[11]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[11] driving cell               BUFx4_ASAP7_75t_L    driver        6.6        1.4           8.0
input268                                BUFx3_ASAP7_75t_SL   top          24.8        1.7          34.5
u_lane0/input51                         HB1xp67_ASAP7_75t_L  lane         29.1        0.0          63.6
u_lane0/hold1798                        HB1xp67_ASAP7_75t_R  lane         33.4        0.0          97.0
u_lane0/u_capture.fall[11]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  97.0
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        6.7        1.7           8.5
rx_clk0_link2395                          BUFx5_ASAP7_75t_SL   top          30.7        9.4          48.6
u_lane0/capture_buffer_west               BUFx16f_ASAP7_75t_L  lane         32.8        1.2          82.5
u_lane0/u_capture.fall[11]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  82.5
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      97.0
c                                      82.5
d - c                                  14.5
t_setup                                24.7
bound, d - c <= 80.0 - t_setup         55.3
rule margin                            40.9
SDC slack                              40.9
window slack of the capture check      65.8
d - c from the driver (6.6 - 6.7)      -0.1
d - c from the top (27.9 - 41.9)      -14.0
d - c from the lane (62.5 - 33.9)      28.6
=================================  ========

rx_data2[0] into u_capture.rise[0]$_DFF_P_, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data2[0]`` to D:

=====================================  ===================  ======  =========  =========  ============
Instance                               Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=====================================  ===================  ======  =========  =========  ============
rx_data2[0] driving cell               BUFx4_ASAP7_75t_L    driver        2.7        0.2           2.9
input314                               BUFx3_ASAP7_75t_SL   top          17.1        0.3          20.2
u_lane2/input49                        HB1xp67_ASAP7_75t_L  lane         22.8        0.0          43.0
u_lane2/u_capture.rise[0]$_DFF_P_ (D)  SDFHx1_ASAP7_75t_L   lane                                  43.0
=====================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk2 rise edge, from ``rx_clk2`` to the clock pin:

=======================================  ===================  ======  =========  =========  ============
Instance                                 Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=======================================  ===================  ======  =========  =========  ============
rx_clk2 driving cell                     BUFx4_ASAP7_75t_L    driver        8.9        2.0          10.9
rx_clk2_link2397                         BUFx5_ASAP7_75t_SL   top          34.0       12.7          57.6
u_lane2/capture_buffer_west              BUFx16f_ASAP7_75t_L  lane         35.7        2.2          95.5
u_lane2/u_capture.rise[0]$_DFF_P_ (CLK)  SDFHx1_ASAP7_75t_L   lane                                  95.5
=======================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      43.0
c                                      95.5
d - c                                 -52.5
t_hold                                  4.6
bound, d - c >= t_hold - 97.0         -92.4
rule margin                            39.9
SDC slack                              39.9
window slack of the capture check      64.9
d - c from the driver (2.7 - 8.9)      -6.2
d - c from the top (17.5 - 48.8)      -31.2
d - c from the lane (22.8 - 37.9)     -15.1
=================================  ========

rx_data0[11] into u_capture.fall[11]$_DFF_N_, setup at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data0[11]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[11] driving cell               BUFx4_ASAP7_75t_L    driver        3.2        1.4           4.6
input268                                BUFx3_ASAP7_75t_SL   top          13.2        1.7          19.5
u_lane0/input51                         HB1xp67_ASAP7_75t_L  lane         15.4        0.1          34.9
u_lane0/hold1798                        HB1xp67_ASAP7_75t_R  lane         16.1        0.1          51.1
u_lane0/u_capture.fall[11]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  51.1
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        3.2        1.8           5.0
rx_clk0_link2395                          BUFx5_ASAP7_75t_SL   top          15.7       10.3          30.9
u_lane0/capture_buffer_west               BUFx16f_ASAP7_75t_L  lane         19.9        1.4          52.2
u_lane0/u_capture.fall[11]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  52.2
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      51.1
c                                      52.2
d - c                                  -1.1
t_setup                                14.4
bound, d - c <= 80.0 - t_setup         65.6
rule margin                            66.7
SDC slack                              66.7
window slack of the capture check      91.7
d - c from the driver (3.2 - 3.2)       0.0
d - c from the top (16.3 - 27.7)      -11.4
d - c from the lane (31.6 - 21.3)      10.3
=================================  ========

rx_data2[0] into u_capture.rise[0]$_DFF_P_, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data2[0]`` to D:

=====================================  ===================  ======  =========  =========  ============
Instance                               Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=====================================  ===================  ======  =========  =========  ============
rx_data2[0] driving cell               BUFx4_ASAP7_75t_L    driver        1.4        0.2           1.7
input314                               BUFx3_ASAP7_75t_SL   top           9.2        0.3          11.2
u_lane2/input49                        HB1xp67_ASAP7_75t_L  lane         12.0        0.0          23.2
u_lane2/u_capture.rise[0]$_DFF_P_ (D)  SDFHx1_ASAP7_75t_L   lane                                  23.2
=====================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk2 rise edge, from ``rx_clk2`` to the clock pin:

=======================================  ===================  ======  =========  =========  ============
Instance                                 Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=======================================  ===================  ======  =========  =========  ============
rx_clk2 driving cell                     BUFx4_ASAP7_75t_L    driver        4.0        2.1           6.1
rx_clk2_link2397                         BUFx5_ASAP7_75t_SL   top          17.2       13.6          36.8
u_lane2/capture_buffer_west              BUFx16f_ASAP7_75t_L  lane         20.6        2.4          59.9
u_lane2/u_capture.rise[0]$_DFF_P_ (CLK)  SDFHx1_ASAP7_75t_L   lane                                  59.9
=======================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      23.2
c                                      59.9
d - c                                 -36.7
t_hold                                  5.3
bound, d - c >= t_hold - 97.0         -91.7
rule margin                            55.0
SDC slack                              55.0
window slack of the capture check      80.0
d - c from the driver (1.4 - 4.0)      -2.6
d - c from the top (9.7 - 32.8)       -23.1
d - c from the lane (12.0 - 23.0)     -11.0
=================================  ========

