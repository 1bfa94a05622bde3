Capture table
=============

Each data and frame line of a link is captured by one rising-edge and one
falling-edge flop of its lane. The slacks are those of flat timing of the
routed hierarchy against the +/-70 ps window at the pins:

    window slack = SDC slack + 25 ps

because the SDC's input delays (-max 318 ps, -min 127 ps) hold the 25 ps
target already. The 25 ps setup and 8 ps hold uncertainty come on top, since
the SDC slack carries them. Every window slack must be at least 25 ps. The
clock arrival is the latency of the capturing edge at the flop, early and
late with the 5% OCV derates.

Timed on build/signoff/tsb/layout/final.v and build/signoff/tsb_lane_eco/layout/final.v, with their parasitics.

u_lane0 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           46.7 / 58.0              84.6       140.0
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           46.6 / 57.7              81.7       125.8
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           46.7 / 58.0              79.6       144.1
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           46.6 / 57.6              77.2       130.3
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           46.6 / 57.9              82.2       141.9
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           46.5 / 57.5              79.7       128.2
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           46.5 / 57.7              81.6       142.3
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           46.4 / 57.4              79.3       128.7
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           46.3 / 57.4              81.3       142.6
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           46.2 / 57.1              79.1       129.0
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           46.1 / 57.1              74.9       147.7
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           46.0 / 56.8              73.6       134.7
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           45.9 / 56.9              76.3       146.3
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           45.7 / 56.4              74.8       133.6
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           46.1 / 57.2              78.4       144.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           46.0 / 56.9              76.7       131.6
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           46.3 / 57.4              79.4       143.8
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           46.2 / 57.0              77.5       130.7
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           46.4 / 57.5              77.8       144.8
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           46.3 / 57.2              76.3       131.8
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          46.5 / 57.6              79.5       143.5
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          46.4 / 57.3              77.7       130.3
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          46.5 / 57.7              77.3       145.3
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          46.4 / 57.4              75.6       132.4
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          47.0 / 58.5              79.4       142.3
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          46.9 / 58.1              78.8       130.4
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          47.0 / 58.4              77.2       145.0
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          46.8 / 58.0              75.6       132.2
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          46.9 / 58.3              80.1       142.6
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          46.8 / 57.9              78.2       129.5
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          46.8 / 58.2              78.1       143.5
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          46.7 / 57.8              77.7       131.7
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          46.7 / 58.0              80.6       141.6
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          46.5 / 57.6              79.9       129.5
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          46.4 / 57.6              74.6       147.8
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          46.2 / 57.2              73.1       135.0
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          46.2 / 57.3              72.4       148.4
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          46.0 / 56.9              72.7       137.1
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          46.1 / 57.2              72.4       149.7
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          46.0 / 56.8              71.1       137.2
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          46.3 / 57.5              73.9       148.7
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          46.1 / 57.1              72.1       135.7
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          46.5 / 57.7              77.0       146.1
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          46.3 / 57.3              74.9       132.8
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          46.6 / 57.8              78.5       144.9
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          46.4 / 57.4              76.2       131.3
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          46.6 / 57.9              85.0       139.6
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          46.5 / 57.5              81.9       125.5
rx_frame      rise   u_capture.rise[24]$_DFF_P_          46.7 / 58.0              88.5       137.0
rx_frame      fall   u_capture.fall[24]$_DFF_N_          46.5 / 57.6              84.8       122.5
============  =====  ============================  =======================  ==========  ==========

u_lane0 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           27.3 / 33.3             108.5       134.5
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           27.8 / 34.0             106.8       127.8
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           27.3 / 33.2             106.3       136.5
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           27.7 / 33.9             104.5       129.9
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           27.2 / 33.1             107.1       135.8
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           27.6 / 33.8             105.3       129.3
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.1 / 33.0             106.7       136.2
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           27.5 / 33.6             105.0       129.6
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           26.8 / 32.6             106.3       136.6
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           27.2 / 33.3             104.6       130.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           26.6 / 32.3             103.3       139.5
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.0 / 33.0             101.6       133.0
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.4 / 32.1             103.0       139.8
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           26.6 / 32.5             101.0       133.6
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           26.6 / 32.4             103.9       138.8
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.1 / 33.1             102.1       132.3
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           26.8 / 32.6             104.3       138.3
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.2 / 33.3             102.5       131.8
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           26.9 / 32.8             103.8       138.8
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.3 / 33.4             101.9       132.3
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.0 / 32.9             104.4       138.2
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          27.4 / 33.5             102.6       131.6
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.0 / 32.9             103.3       139.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          27.5 / 33.6             101.5       132.6
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          27.5 / 33.5             104.2       138.2
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          27.9 / 34.1             102.4       131.7
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          27.4 / 33.4             103.5       138.7
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          27.8 / 34.1             101.7       132.1
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          27.4 / 33.3             104.9       137.4
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          27.8 / 34.0             103.2       130.8
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.2 / 33.2             103.9       138.6
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          27.6 / 33.9             102.2       132.0
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.1 / 33.0             105.0       137.6
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          27.5 / 33.6             103.4       131.1
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          26.7 / 32.5             103.0       139.6
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.1 / 33.2             101.3       133.1
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          26.5 / 32.2             101.0       141.6
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          26.9 / 32.9              99.3       135.1
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          26.4 / 32.2             101.9       140.8
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          26.9 / 32.8             100.1       134.3
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          26.6 / 32.4             103.0       139.7
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.1 / 33.1             101.2       133.2
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          26.8 / 32.6             104.8       138.1
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          27.2 / 33.3             103.0       131.5
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          26.9 / 32.8             105.6       137.2
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          27.4 / 33.5             103.8       130.6
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.0 / 32.9             108.4       134.6
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          27.4 / 33.6             106.6       128.1
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.1 / 33.0             110.0       133.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          27.5 / 33.6             108.2       126.6
============  =====  ============================  =======================  ==========  ==========

u_lane1 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           46.7 / 58.0              84.4       140.2
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           46.6 / 57.7              81.5       126.0
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           46.7 / 58.0              80.8       143.0
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           46.6 / 57.6              78.3       129.2
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           46.6 / 57.9              80.8       143.2
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           46.5 / 57.5              78.2       129.4
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           46.5 / 57.7              83.0       141.2
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           46.4 / 57.4              80.6       127.4
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           46.3 / 57.4              78.1       145.1
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           46.2 / 57.1              76.3       132.0
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           46.1 / 57.1              73.2       149.1
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           46.0 / 56.8              72.1       136.2
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           45.9 / 56.9              75.7       146.7
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           45.7 / 56.4              74.3       134.1
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           46.1 / 57.2              79.0       144.1
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           46.0 / 56.8              77.2       131.0
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           46.3 / 57.4              78.3       144.6
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           46.2 / 57.0              76.5       131.6
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           46.4 / 57.5              78.3       144.4
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           46.3 / 57.2              76.7       131.3
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          46.5 / 57.6              78.7       144.2
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          46.4 / 57.3              76.9       131.1
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          46.5 / 57.7              76.4       146.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          46.4 / 57.4              74.8       133.3
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          47.0 / 58.5              74.1       147.3
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          46.9 / 58.1              73.0       134.9
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          47.0 / 58.4              80.1       142.6
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          46.8 / 58.0              78.2       129.6
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          46.9 / 58.3              78.8       143.7
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          46.8 / 57.9              77.0       130.7
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          46.8 / 58.2              76.9       144.4
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          46.7 / 57.8              76.7       132.7
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          46.7 / 58.0              80.9       141.4
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          46.5 / 57.6              80.1       129.3
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          46.4 / 57.6              69.2       152.0
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          46.2 / 57.2              68.4       139.8
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          46.2 / 57.3              69.5       152.2
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          46.0 / 56.9              68.3       139.6
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          46.1 / 57.2              72.7       149.4
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          46.0 / 56.8              71.4       136.8
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          46.3 / 57.5              76.8       146.4
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          46.1 / 57.1              74.6       133.1
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          46.5 / 57.7              75.1       147.7
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          46.3 / 57.3              73.2       134.5
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          46.6 / 57.8              80.1       143.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          46.4 / 57.4              77.7       129.9
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          46.6 / 57.9              83.4       140.9
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          46.5 / 57.5              80.5       126.9
rx_frame      rise   u_capture.rise[24]$_DFF_P_          46.7 / 58.0              88.6       136.9
rx_frame      fall   u_capture.fall[24]$_DFF_N_          46.5 / 57.6              84.9       122.4
============  =====  ============================  =======================  ==========  ==========

u_lane1 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           27.3 / 33.3             108.5       134.6
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           27.7 / 34.0             106.7       127.9
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           27.3 / 33.2             106.7       136.1
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           27.7 / 33.9             105.0       129.5
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           27.2 / 33.1             106.7       136.2
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           27.6 / 33.8             104.9       129.6
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.1 / 33.0             107.3       135.7
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           27.5 / 33.6             105.5       129.1
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           26.8 / 32.6             104.8       138.0
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           27.2 / 33.3             103.1       131.5
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           26.6 / 32.3             102.4       140.3
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.0 / 33.0             100.7       133.8
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.4 / 32.1             102.6       140.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           26.6 / 32.5             100.6       133.8
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           26.6 / 32.4             104.1       138.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.1 / 33.0             102.3       132.1
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           26.8 / 32.6             103.8       138.9
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.2 / 33.3             101.9       132.3
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           26.9 / 32.8             104.0       138.6
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.3 / 33.4             102.2       132.1
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.0 / 32.9             104.1       138.5
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          27.4 / 33.5             102.3       131.9
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.0 / 32.9             102.8       139.6
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          27.5 / 33.6             101.0       133.0
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          27.5 / 33.5             102.0       140.1
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          27.9 / 34.1             100.2       133.4
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          27.4 / 33.4             105.0       137.3
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          27.8 / 34.1             103.2       130.8
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          27.3 / 33.3             104.3       138.0
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          27.8 / 34.0             102.5       131.4
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.2 / 33.2             103.4       139.0
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          27.6 / 33.8             101.8       132.5
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.1 / 33.0             105.2       137.4
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          27.5 / 33.6             103.5       131.0
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          26.7 / 32.5             100.7       141.7
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.1 / 33.2              98.9       135.2
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          26.5 / 32.2             101.0       141.6
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          26.9 / 32.9              99.2       135.1
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          26.4 / 32.2             102.2       140.6
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          26.9 / 32.8             100.3       134.1
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          26.6 / 32.4             104.4       138.5
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.1 / 33.1             102.6       131.9
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          26.8 / 32.6             103.8       138.9
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          27.2 / 33.3             102.1       132.3
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          26.9 / 32.8             106.2       136.7
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          27.4 / 33.5             104.4       130.2
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.0 / 32.9             107.8       135.2
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          27.4 / 33.6             106.0       128.7
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.1 / 33.0             110.1       133.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          27.5 / 33.6             108.2       126.6
============  =====  ============================  =======================  ==========  ==========

u_lane2 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           46.7 / 58.0              83.5       140.9
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           46.6 / 57.7              80.7       126.8
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           46.7 / 58.0              81.8       142.3
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           46.6 / 57.6              79.2       128.4
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           46.6 / 57.9              77.5       145.9
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           46.5 / 57.5              75.2       132.4
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           46.5 / 57.7              80.0       143.5
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           46.4 / 57.4              78.0       130.1
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           46.3 / 57.4              81.3       142.6
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           46.2 / 57.1              79.1       129.0
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           46.1 / 57.1              71.6       150.4
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           46.0 / 56.8              70.7       137.7
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           45.9 / 56.9              75.3       147.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           45.7 / 56.4              74.0       134.5
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           46.1 / 57.2              78.7       144.3
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           46.0 / 56.9              77.0       131.3
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           46.3 / 57.4              80.1       143.2
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           46.2 / 57.0              78.1       130.1
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           46.4 / 57.5              74.6       147.4
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           46.3 / 57.2              73.5       134.7
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          46.5 / 57.6              77.3       145.3
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          46.4 / 57.3              75.7       132.3
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          46.5 / 57.7              77.5       145.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          46.4 / 57.4              75.7       132.3
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          47.0 / 58.5              80.0       141.8
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          46.9 / 58.1              79.4       129.9
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          47.0 / 58.4              78.2       144.2
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          46.8 / 58.0              76.4       131.3
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          46.9 / 58.3              79.7       142.8
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          46.8 / 57.9              77.9       129.8
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          46.8 / 58.2              77.2       144.2
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          46.7 / 57.8              76.9       132.5
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          46.7 / 58.0              79.0       143.6
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          46.5 / 57.6              77.2       130.7
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          46.4 / 57.6              75.2       146.0
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          46.2 / 57.2              75.1       134.5
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          46.2 / 57.3              71.2       149.4
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          46.0 / 56.9              71.5       138.2
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          46.1 / 57.2              72.7       149.5
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          46.0 / 56.8              71.4       136.9
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          46.3 / 57.5              75.7       147.2
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          46.1 / 57.1              73.7       134.1
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          46.5 / 57.7              73.3       149.1
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          46.3 / 57.3              71.6       136.2
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          46.6 / 57.8              80.2       143.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          46.4 / 57.4              77.7       129.8
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          46.6 / 57.9              84.8       139.8
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          46.5 / 57.5              81.8       125.7
rx_frame      rise   u_capture.rise[24]$_DFF_P_          46.7 / 58.0              86.9       138.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          46.5 / 57.6              83.5       123.8
============  =====  ============================  =======================  ==========  ==========

u_lane2 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           27.3 / 33.3             108.0       134.9
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           27.8 / 34.0             106.2       128.3
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           27.3 / 33.2             107.2       135.7
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           27.7 / 33.9             105.5       129.1
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           27.2 / 33.1             105.3       137.4
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           27.6 / 33.8             103.5       130.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.1 / 33.0             106.0       136.8
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           27.5 / 33.6             104.3       130.3
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           26.8 / 32.6             106.3       136.7
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           27.2 / 33.3             104.6       130.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           26.6 / 32.3             101.8       140.9
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.0 / 33.0             100.0       134.4
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.4 / 32.1             102.5       140.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           26.6 / 32.5             100.6       133.9
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           26.6 / 32.4             104.0       138.7
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.1 / 33.1             102.2       132.2
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           26.8 / 32.6             104.7       138.0
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.2 / 33.3             102.8       131.5
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           26.9 / 32.8             102.2       140.2
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.3 / 33.4             100.4       133.7
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.0 / 32.9             103.4       139.1
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          27.4 / 33.5             101.6       132.6
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.0 / 32.9             103.4       139.0
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          27.5 / 33.6             101.6       132.5
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          27.5 / 33.5             104.5       137.9
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          27.9 / 34.1             102.8       131.4
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          27.4 / 33.4             104.1       138.2
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          27.8 / 34.1             102.3       131.6
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          27.4 / 33.3             104.8       137.5
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          27.8 / 34.0             103.1       130.9
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.2 / 33.2             103.5       138.9
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          27.6 / 33.9             101.9       132.4
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.1 / 33.0             104.4       138.1
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          27.5 / 33.6             102.6       131.6
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          26.7 / 32.5             102.4       140.1
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.1 / 33.2             100.7       133.7
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          26.5 / 32.2             100.4       142.1
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          26.9 / 32.9              98.7       135.6
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          26.4 / 32.2             102.1       140.6
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          26.9 / 32.8             100.3       134.1
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          26.6 / 32.4             103.8       138.9
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.1 / 33.1             102.0       132.5
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          26.8 / 32.6             103.2       139.5
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          27.2 / 33.3             101.4       132.9
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          26.9 / 32.8             106.3       136.6
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          27.4 / 33.5             104.5       130.0
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.0 / 32.9             108.3       134.7
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          27.4 / 33.6             106.6       128.1
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.1 / 33.0             109.4       133.8
rx_frame      fall   u_capture.fall[24]$_DFF_N_          27.5 / 33.6             107.5       127.2
============  =====  ============================  =======================  ==========  ==========

u_lane3 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           46.7 / 58.0              83.2       141.2
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           46.6 / 57.7              80.3       127.2
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           46.7 / 58.0              81.7       142.3
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           46.6 / 57.6              79.1       128.5
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           46.6 / 57.9              78.4       145.1
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           46.5 / 57.5              76.1       131.5
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           46.5 / 57.7              82.0       141.9
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           46.4 / 57.4              79.8       128.3
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           46.3 / 57.4              75.1       147.6
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           46.2 / 57.1              73.6       134.6
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           46.1 / 57.1              75.8       147.0
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           46.0 / 56.8              74.4       133.8
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           45.9 / 56.9              75.1       147.7
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           45.7 / 56.4              73.5       134.9
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           46.1 / 57.2              79.1       144.0
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           46.0 / 56.8              77.3       131.0
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           46.3 / 57.4              80.8       142.6
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           46.2 / 57.0              78.8       129.4
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           46.4 / 57.5              74.4       147.5
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           46.3 / 57.2              73.3       134.9
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          46.5 / 57.6              77.6       145.1
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          46.4 / 57.3              75.9       132.1
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          46.5 / 57.7              75.1       147.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          46.4 / 57.4              73.7       134.5
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          47.0 / 58.5              78.2       143.4
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          46.9 / 58.1              77.7       131.5
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          47.0 / 58.4              79.5       143.0
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          46.8 / 58.0              77.6       130.1
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          46.9 / 58.3              79.9       142.7
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          46.8 / 57.9              78.1       129.6
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          46.8 / 58.2              76.9       144.4
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          46.7 / 57.8              76.6       132.7
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          46.7 / 58.0              80.2       141.9
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          46.5 / 57.6              79.5       129.9
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          46.4 / 57.6              75.6       145.7
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          46.2 / 57.2              75.4       134.2
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          46.2 / 57.3              71.9       148.8
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          46.0 / 56.9              72.2       137.5
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          46.1 / 57.2              76.0       146.8
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          46.0 / 56.8              74.3       133.9
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          46.3 / 57.5              76.7       146.4
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          46.1 / 57.1              74.6       133.1
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          46.5 / 57.7              81.8       142.4
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          46.3 / 57.3              79.0       128.6
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          46.6 / 57.8              78.6       144.8
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          46.4 / 57.4              76.3       131.2
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          46.6 / 57.9              84.2       140.3
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          46.5 / 57.5              81.2       126.2
rx_frame      rise   u_capture.rise[24]$_DFF_P_          46.7 / 58.0              87.4       137.8
rx_frame      fall   u_capture.fall[24]$_DFF_N_          46.5 / 57.6              83.9       123.4
============  =====  ============================  =======================  ==========  ==========

u_lane3 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           27.3 / 33.3             107.9       135.1
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           27.7 / 34.0             106.1       128.4
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           27.3 / 33.2             107.1       135.7
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           27.7 / 33.9             105.4       129.1
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           27.2 / 33.1             105.7       137.1
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           27.6 / 33.8             103.9       130.5
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.1 / 33.0             106.8       136.1
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           27.5 / 33.6             105.1       129.6
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           26.8 / 32.6             103.5       139.2
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           27.2 / 33.3             101.7       132.7
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           26.6 / 32.3             103.7       139.1
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.0 / 33.0             102.0       132.6
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.4 / 32.1             103.1       139.7
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           26.6 / 32.5             101.2       133.5
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           26.6 / 32.4             104.2       138.5
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.1 / 33.0             102.5       132.0
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           26.8 / 32.6             105.0       137.7
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.2 / 33.3             103.2       131.2
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           26.9 / 32.8             102.2       140.3
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.3 / 33.4             100.3       133.8
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.0 / 32.9             103.4       139.1
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          27.4 / 33.5             101.6       132.5
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.0 / 32.9             102.2       140.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          27.5 / 33.6             100.3       133.7
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          27.5 / 33.5             103.5       138.8
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          27.9 / 34.1             101.8       132.3
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          27.4 / 33.4             104.7       137.6
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          27.8 / 34.1             102.9       131.1
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          27.3 / 33.3             104.9       137.4
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          27.8 / 34.0             103.2       130.8
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.2 / 33.2             103.4       139.0
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          27.6 / 33.8             101.7       132.5
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.1 / 33.0             104.8       137.8
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          27.5 / 33.6             103.2       131.3
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          26.7 / 32.5             102.6       140.0
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.1 / 33.2             100.9       133.5
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          26.5 / 32.2             100.7       141.8
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          26.9 / 32.9              99.0       135.3
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          26.4 / 32.2             103.5       139.3
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          26.9 / 32.8             101.8       132.8
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          26.6 / 32.4             104.3       138.5
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.1 / 33.1             102.5       132.0
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          26.8 / 32.6             106.8       136.2
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          27.2 / 33.3             105.0       129.7
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          26.9 / 32.8             105.6       137.2
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          27.4 / 33.5             103.8       130.7
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.0 / 32.9             108.1       134.9
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          27.4 / 33.6             106.3       128.3
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.1 / 33.0             109.6       133.6
rx_frame      fall   u_capture.fall[24]$_DFF_N_          27.5 / 33.6             107.8       127.0
============  =====  ============================  =======================  ==========  ==========
