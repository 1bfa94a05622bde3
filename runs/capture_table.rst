Capture table
=============

Each data and frame line of a link is captured by one rising-edge and one
falling-edge flop of its lane. The slacks are those of flat timing of the
routed hierarchy against the +/-70 ps window at the pins:

    window slack = SDC slack + 25 ps

because the SDC's input delays at the 800.0 ps period (-max 295 ps,
-min 105 ps) hold the 25 ps
target already. The 25 ps setup and 8 ps hold uncertainty come on top, since
the SDC slack carries them. Every window slack must be at least 25 ps. The
clock arrival is the latency of the capturing edge at the flop, early and
late with the 5% OCV derates.

Timed on build/signoff/tsb/layout/final.v and build/signoff/tsb_lane/layout/final.v, with their parasitics.

u_lane0 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6              80.7       101.1
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              45.3       114.9
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              55.6       124.9
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              51.3       110.2
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4              78.3       103.0
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              43.0       117.0
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              76.7       104.3
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              41.3       119.0
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              71.2       109.4
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              36.5       123.2
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              76.2       105.2
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              41.0       119.0
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           47.0 / 58.0              72.9       108.2
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              38.0       122.2
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              71.1       109.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.1 / 57.9              35.5       124.8
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              71.7       109.1
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.2              36.6       123.4
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              71.9       108.9
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              37.0       122.6
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              68.0       112.2
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              33.3       126.1
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              67.6       112.5
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.5 / 58.5              32.7       127.0
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              43.3       135.0
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              39.6       121.1
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              72.2       108.2
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              37.0       122.3
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              46.1       132.8
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              42.1       118.6
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.1 / 59.6              72.3       108.1
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              37.3       122.1
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              71.7       108.7
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              36.5       123.1
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              67.3       112.3
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              32.8       126.8
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              74.8       106.2
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.1              39.9       120.1
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              77.9       103.7
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              42.7       117.3
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              74.2       106.5
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              39.4       120.5
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1              78.6       102.8
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              43.5       116.4
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3              80.2       101.4
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              44.6       115.4
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              57.5       123.4
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              52.9       108.5
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              59.9       121.5
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              54.9       106.4
============  =====  ============================  =======================  ==========  ==========

u_lane0 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1              93.9       106.0
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              76.4       113.2
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1              80.5       118.0
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8              78.8       111.4
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0              92.1       107.5
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              74.6       114.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8              91.2       108.4
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              73.5       115.9
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5              88.1       111.5
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              70.5       118.6
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2              90.4       109.4
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.9 / 33.9              72.9       116.6
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4              88.3       111.6
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              70.7       118.8
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.2 / 32.9              87.6       112.1
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              69.6       119.6
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.2              87.9       111.8
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.9              70.2       119.0
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4              88.0       111.6
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              70.4       118.7
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5              85.8       113.7
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              68.1       120.6
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5              85.7       113.8
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              67.8       120.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              73.0       124.9
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              70.8       118.1
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2              88.4       110.9
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.9              70.7       117.9
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              74.6       123.4
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.5 / 34.7              72.5       116.7
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9              88.5       110.9
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              70.8       118.0
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7              88.2       111.3
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              70.4       118.5
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2              86.0       113.4
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              68.3       120.5
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9              89.5       110.3
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              71.9       117.5
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0              91.1       108.8
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              73.7       115.9
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.4 / 33.2              89.6       110.1
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              72.1       117.3
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4              91.9       107.9
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              74.5       115.1
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6              93.0       106.8
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              75.4       114.2
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7              81.3       117.4
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4              79.5       110.8
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.9              82.5       116.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5              80.7       109.7
============  =====  ============================  =======================  ==========  ==========

u_lane1 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6              80.2       101.5
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              44.9       115.3
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              57.2       123.7
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              52.6       108.8
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4              79.8       101.8
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              44.4       115.7
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              76.5       104.5
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              41.1       119.1
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              76.6       104.7
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              41.6       118.3
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              75.9       105.4
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              40.8       119.2
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           46.9 / 58.0              74.2       107.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              39.2       121.1
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              73.9       107.2
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.0 / 57.9              38.1       122.4
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              72.8       108.1
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.1              37.7       122.3
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              72.4       108.5
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              37.5       122.2
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              70.4       110.2
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              35.5       124.0
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              67.9       112.4
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.4 / 58.5              32.9       126.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              44.7       133.9
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              40.8       119.8
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              70.4       109.8
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              35.2       124.0
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              49.0       130.3
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              44.8       115.9
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.0 / 59.5              71.9       108.6
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              36.9       122.5
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              74.0       106.7
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              38.7       121.0
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              74.1       106.5
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              39.2       120.7
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              75.7       105.3
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.0              40.8       119.2
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              77.4       104.1
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              42.2       117.7
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              74.8       105.9
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              40.0       119.9
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1              77.2       104.0
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              42.2       117.6
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3              79.0       102.4
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              43.5       116.5
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              55.6       124.8
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              51.2       110.2
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              57.9       123.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              53.0       108.1
============  =====  ============================  =======================  ==========  ==========

u_lane1 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1              93.6       106.2
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              76.1       113.5
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1              81.3       117.3
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8              79.5       110.7
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0              92.8       106.9
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              75.3       114.1
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8              91.0       108.6
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              73.2       116.0
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5              90.8       108.9
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              73.3       116.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2              90.2       109.6
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.8 / 33.9              72.7       116.7
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4              89.0       111.0
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              71.4       118.2
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.1 / 32.9              89.0       110.8
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              71.0       118.3
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.1              88.5       111.2
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.8              70.8       118.4
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4              88.3       111.4
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              70.7       118.4
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5              87.2       112.4
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              69.5       119.4
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5              85.8       113.8
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              67.9       120.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              73.7       124.2
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              71.6       117.4
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2              87.5       111.8
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.8              69.7       118.8
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              76.2       122.0
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.4 / 34.7              74.1       115.2
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9              88.3       111.1
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              70.7       118.1
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7              89.3       110.2
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              71.6       117.4
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2              89.5       110.2
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              71.9       117.4
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9              90.1       109.7
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              72.5       116.9
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0              90.9       109.0
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              73.4       116.2
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.3 / 33.2              89.9       109.8
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              72.4       117.0
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4              91.2       108.5
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              73.8       115.7
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6              92.3       107.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              74.7       114.8
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7              80.5       118.1
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4              78.7       111.5
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.8              81.6       117.0
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5              79.8       110.5
============  =====  ============================  =======================  ==========  ==========

u_lane2 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6              81.1       100.8
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              45.7       114.5
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              56.9       123.9
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              52.4       109.1
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4              80.5       101.2
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              45.0       115.1
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              79.0       102.4
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              43.4       116.9
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              78.7       102.9
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              43.6       116.4
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              76.6       104.8
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              41.4       118.6
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           47.0 / 58.0              72.4       108.7
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              37.5       122.6
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              71.1       109.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.1 / 57.9              35.5       124.9
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              70.9       109.8
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.2              35.8       124.0
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              69.5       111.0
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              34.8       124.7
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              70.9       109.7
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              36.1       123.5
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              68.6       111.7
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.5 / 58.5              33.6       126.1
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              47.5       131.6
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              43.4       117.2
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              70.3       109.9
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              35.1       124.1
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              50.0       129.5
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              45.7       115.1
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.1 / 59.6              72.5       108.0
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              37.5       121.9
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              74.5       106.3
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              39.2       120.6
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              73.3       107.2
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              38.5       121.5
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              72.9       107.9
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.1              38.0       121.8
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              76.7       104.7
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              41.6       118.3
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              75.2       105.7
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              40.3       119.6
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1              78.9       102.6
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              43.8       116.1
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3              78.8       102.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              43.4       116.7
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              53.6       126.4
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              49.5       112.0
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              58.1       123.0
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              53.2       107.9
============  =====  ============================  =======================  ==========  ==========

u_lane2 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1              94.2       105.7
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              76.7       113.0
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1              81.2       117.4
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8              79.4       110.8
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0              93.2       106.5
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              75.7       113.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8              92.4       107.3
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              74.7       114.8
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5              91.9       107.9
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              74.5       115.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2              90.6       109.2
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.9 / 33.9              73.1       116.4
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4              88.0       111.9
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              70.3       119.1
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.2 / 32.9              87.5       112.3
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              69.4       119.7
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.2              87.4       112.3
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.9              69.6       119.5
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4              86.7       112.9
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              69.0       119.9
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5              87.5       112.1
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              69.8       119.1
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5              86.3       113.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              68.4       120.3
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              75.3       122.7
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              73.3       115.9
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2              87.2       112.0
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.9              69.5       119.0
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              76.6       121.5
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.5 / 34.7              74.7       114.8
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9              88.6       110.8
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              71.0       117.9
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7              89.6       109.9
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              71.9       117.1
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2              89.0       110.6
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              71.4       117.8
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9              88.5       111.2
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              70.9       118.4
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0              90.5       109.3
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              73.0       116.5
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.4 / 33.2              90.0       109.7
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              72.5       116.8
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4              92.0       107.7
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              74.6       114.9
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6              92.2       107.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              74.7       114.8
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7              79.5       118.9
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4              77.8       112.4
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.9              81.7       116.9
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5              79.9       110.4
============  =====  ============================  =======================  ==========  ==========

u_lane3 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6              79.4       102.2
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              44.1       116.1
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              56.4       124.3
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              51.9       109.5
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4              80.3       101.4
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              44.8       115.2
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              78.2       103.1
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              42.6       117.6
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              76.8       104.5
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              41.9       118.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              77.0       104.5
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              41.8       118.3
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           46.9 / 58.0              74.0       107.2
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              39.1       121.2
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              72.3       108.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.0 / 57.9              36.6       123.8
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              72.2       108.7
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.1              37.0       122.9
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              73.0       108.0
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              38.0       121.6
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              70.6       110.0
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              35.7       123.8
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              67.8       112.4
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.4 / 58.5              32.8       126.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              44.2       134.2
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              40.4       120.2
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              70.5       109.8
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              35.2       124.0
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              48.8       130.6
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              44.6       116.1
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.0 / 59.5              71.6       108.8
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              36.6       122.7
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              73.8       106.9
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              38.5       121.2
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              72.3       108.0
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              37.6       122.3
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              75.1       105.9
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.0              40.2       119.7
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              78.6       103.1
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              43.3       116.6
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              78.5       102.9
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              43.5       116.5
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1              80.0       101.6
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              44.8       115.1
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3              78.8       102.6
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              43.3       116.7
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              56.3       124.3
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              51.8       109.5
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              57.8       123.1
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              53.1       108.2
============  =====  ============================  =======================  ==========  ==========

u_lane3 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1              93.2       106.5
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              75.8       113.8
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1              81.0       117.6
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8              79.2       111.0
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0              93.2       106.5
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              75.7       113.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8              92.0       107.7
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              74.3       115.1
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5              91.0       108.8
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              73.5       115.9
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2              90.8       109.0
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.8 / 33.9              73.3       116.2
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4              88.9       111.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              71.3       118.3
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.1 / 32.9              88.1       111.7
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              70.1       119.1
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.1              88.2       111.5
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.8              70.4       118.7
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4              88.6       111.1
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              71.0       118.1
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5              87.2       112.4
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              69.5       119.3
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5              85.8       113.7
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              68.0       120.7
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              73.3       124.5
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              71.2       117.7
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2              87.4       111.9
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.8              69.6       118.9
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              76.0       122.1
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.4 / 34.7              74.0       115.4
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9              88.2       111.3
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              70.5       118.3
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7              89.3       110.3
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              71.5       117.5
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2              88.5       111.1
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              70.8       118.3
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9              89.7       110.1
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              72.1       117.3
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0              91.4       108.5
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              74.0       115.6
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.3 / 33.2              91.7       108.1
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              74.3       115.3
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4              92.6       107.2
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              75.2       114.4
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6              92.2       107.6
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              74.6       114.9
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7              80.8       117.8
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4              79.0       111.2
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.8              81.6       117.0
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5              79.8       110.5
============  =====  ============================  =======================  ==========  ==========
