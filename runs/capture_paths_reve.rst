.. Written by make capture-paths (scripts/plan/capture_paths.tcl) on run 47's build, revision E, for lane 0's worst setup line and worst hold line. CAPTURE_LINES='rx_data0[13]:fall:setup rx_frame0:fall:hold rx_frame0:fall:setup rx_data0[13]:fall:hold'.

Capture paths
=============

Timed flat on the sign-off netlists of both levels of run 47, with their parasitics.

rx_data0[13] into u_capture.fall[13]$_DFF_N_, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data0[13]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[13] driving cell               BUFx4_ASAP7_75t_L    driver        7.0        1.6           8.6
input270                                BUFx6f_ASAP7_75t_SL  top          21.9        2.6          33.0
u_lane0/input53                         BUFx2_ASAP7_75t_SL   lane         19.6        0.1          52.7
u_lane0/hold2197                        HB1xp67_ASAP7_75t_R  lane         30.1        0.0          82.8
u_lane0/u_capture.fall[13]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  82.8
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        7.6        2.0           9.6
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          31.7        8.8          50.1
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         32.9        1.6          84.6
u_lane0/u_capture.fall[13]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  84.6
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      82.8
c                                      84.6
d - c                                  -1.8
t_setup                                24.5
bound, d - c <= 80.0 - t_setup         55.5
rule margin                            57.3
SDC slack                              57.3
window slack of the capture check      82.3
d - c from the driver (7.0 - 7.6)      -0.6
d - c from the top (26.0 - 42.5)      -16.5
d - c from the lane (49.8 - 34.5)      15.3
=================================  ========

rx_frame0 into u_capture.fall[24]$_DFF_N_, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_frame0`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_frame0 driving cell                  BUFx4_ASAP7_75t_L    driver        3.0        0.2           3.2
input362                                BUFx6f_ASAP7_75t_SL  top          13.7        0.3          17.2
u_lane0/input73                         BUFx2_ASAP7_75t_SL   lane         13.9        0.0          31.1
u_lane0/hold2187                        HB1xp67_ASAP7_75t_R  lane         23.6        0.0          54.7
u_lane0/u_capture.fall[24]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  54.7
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        8.6        2.3          10.9
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          35.9       11.5          58.3
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         38.8        1.8          98.8
u_lane0/u_capture.fall[24]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  98.8
========================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      54.7
c                                      98.8
d - c                                 -44.1
t_hold                                 16.6
bound, d - c >= t_hold - 97.0         -80.4
rule margin                            36.3
SDC slack                              36.3
window slack of the capture check      61.3
d - c from the driver (3.0 - 8.6)      -5.6
d - c from the top (14.2 - 49.7)      -35.5
d - c from the lane (37.5 - 40.6)      -3.1
=================================  ========

rx_frame0 into u_capture.fall[24]$_DFF_N_, setup at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_frame0`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_frame0 driving cell                  BUFx4_ASAP7_75t_L    driver        3.5        0.3           3.8
input362                                BUFx6f_ASAP7_75t_SL  top          17.2        0.3          21.3
u_lane0/input73                         BUFx2_ASAP7_75t_SL   lane         17.4        0.1          38.7
u_lane0/hold2187                        HB1xp67_ASAP7_75t_R  lane         30.0        0.0          68.7
u_lane0/u_capture.fall[24]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  68.7
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        7.6        2.0           9.6
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          31.7        8.8          50.1
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         32.9        1.3          84.3
u_lane0/u_capture.fall[24]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  84.3
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      68.7
c                                      84.3
d - c                                 -15.5
t_setup                                24.5
bound, d - c <= 80.0 - t_setup         55.5
rule margin                            71.0
SDC slack                              71.0
window slack of the capture check      96.0
d - c from the driver (3.5 - 7.6)      -4.1
d - c from the top (17.8 - 42.5)      -24.7
d - c from the lane (47.4 - 34.2)      13.2
=================================  ========

rx_data0[13] into u_capture.fall[13]$_DFF_N_, hold at SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data0[13]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[13] driving cell               BUFx4_ASAP7_75t_L    driver        6.5        1.3           7.8
input270                                BUFx6f_ASAP7_75t_SL  top          18.2        2.3          28.3
u_lane0/input53                         BUFx2_ASAP7_75t_SL   lane         16.0        0.0          44.4
u_lane0/hold2197                        HB1xp67_ASAP7_75t_R  lane         23.7        0.0          68.1
u_lane0/u_capture.fall[13]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  68.1
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        8.6        2.3          10.9
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          35.9       11.5          58.3
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         38.8        2.2          99.3
u_lane0/u_capture.fall[13]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  99.3
========================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      68.1
c                                      99.3
d - c                                 -31.2
t_hold                                 16.7
bound, d - c >= t_hold - 97.0         -80.3
rule margin                            49.2
SDC slack                              49.2
window slack of the capture check      74.2
d - c from the driver (6.5 - 8.6)      -2.1
d - c from the top (21.8 - 49.7)      -27.9
d - c from the lane (39.8 - 41.0)      -1.2
=================================  ========

rx_data0[13] into u_capture.fall[13]$_DFF_N_, setup at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data0[13]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[13] driving cell               BUFx4_ASAP7_75t_L    driver        3.5        1.7           5.1
input270                                BUFx6f_ASAP7_75t_SL  top          11.7        2.5          19.3
u_lane0/input53                         BUFx2_ASAP7_75t_SL   lane         11.1        0.1          30.5
u_lane0/hold2197                        HB1xp67_ASAP7_75t_R  lane         14.3        0.1          44.8
u_lane0/u_capture.fall[13]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  44.8
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        3.6        2.0           5.6
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          16.2        9.6          31.4
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         19.8        1.9          53.0
u_lane0/u_capture.fall[13]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  53.0
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      44.8
c                                      53.0
d - c                                  -8.2
t_setup                                14.2
bound, d - c <= 80.0 - t_setup         65.8
rule margin                            74.0
SDC slack                              74.0
window slack of the capture check      99.0
d - c from the driver (3.5 - 3.6)      -0.1
d - c from the top (15.9 - 27.8)      -12.0
d - c from the lane (25.5 - 21.7)       3.9
=================================  ========

rx_frame0 into u_capture.fall[24]$_DFF_N_, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_frame0`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_frame0 driving cell                  BUFx4_ASAP7_75t_L    driver        1.6        0.2           1.9
input362                                BUFx6f_ASAP7_75t_SL  top           8.2        0.3          10.3
u_lane0/input73                         BUFx2_ASAP7_75t_SL   lane          8.4        0.0          18.8
u_lane0/hold2187                        HB1xp67_ASAP7_75t_R  lane         11.9        0.0          30.7
u_lane0/u_capture.fall[24]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  30.7
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        4.0        2.3           6.4
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          18.1       12.4          36.9
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         23.2        2.0          62.0
u_lane0/u_capture.fall[24]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  62.0
========================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      30.7
c                                      62.0
d - c                                 -31.4
t_hold                                 10.5
bound, d - c >= t_hold - 97.0         -86.5
rule margin                            55.1
SDC slack                              55.1
window slack of the capture check      80.1
d - c from the driver (1.6 - 4.0)      -2.4
d - c from the top (8.7 - 32.8)       -24.1
d - c from the lane (20.4 - 25.2)      -4.8
=================================  ========

rx_frame0 into u_capture.fall[24]$_DFF_N_, setup at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_frame0`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_frame0 driving cell                  BUFx4_ASAP7_75t_L    driver        1.9        0.3           2.2
input362                                BUFx6f_ASAP7_75t_SL  top           9.4        0.3          12.0
u_lane0/input73                         BUFx2_ASAP7_75t_SL   lane          9.7        0.1          21.7
u_lane0/hold2187                        HB1xp67_ASAP7_75t_R  lane         14.2        0.1          35.9
u_lane0/u_capture.fall[24]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  35.9
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        3.6        2.0           5.6
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          16.2        9.6          31.4
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         19.8        1.5          52.7
u_lane0/u_capture.fall[24]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  52.7
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      35.9
c                                      52.7
d - c                                 -16.8
t_setup                                14.3
bound, d - c <= 80.0 - t_setup         65.7
rule margin                            82.4
SDC slack                              82.4
window slack of the capture check     107.4
d - c from the driver (1.9 - 3.6)      -1.6
d - c from the top (10.1 - 27.8)      -17.8
d - c from the lane (23.9 - 21.3)       2.6
=================================  ========

rx_data0[13] into u_capture.fall[13]$_DFF_N_, hold at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data path d, from ``rx_data0[13]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[13] driving cell               BUFx4_ASAP7_75t_L    driver        3.1        1.4           4.5
input270                                BUFx6f_ASAP7_75t_SL  top          10.1        2.2          16.8
u_lane0/input53                         BUFx2_ASAP7_75t_SL   lane          9.5        0.0          26.3
u_lane0/hold2197                        HB1xp67_ASAP7_75t_R  lane         12.0        0.0          38.3
u_lane0/u_capture.fall[13]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  38.3
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        4.0        2.3           6.4
rx_clk0_link2444                          BUFx5_ASAP7_75t_SL   top          18.1       12.4          36.9
u_lane0/capture_buffer_east               BUFx16f_ASAP7_75t_L  lane         23.2        2.5          62.5
u_lane0/u_capture.fall[13]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  62.5
========================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      38.3
c                                      62.5
d - c                                 -24.2
t_hold                                 10.6
bound, d - c >= t_hold - 97.0         -86.4
rule margin                            62.2
SDC slack                              62.2
window slack of the capture check      87.2
d - c from the driver (3.1 - 4.0)      -0.9
d - c from the top (13.7 - 32.8)      -19.1
d - c from the lane (21.5 - 25.7)      -4.1
=================================  ========

