Capture table
=============

Each data and frame line of a link is captured by one rising-edge and one
falling-edge flop of its lane. The slacks are those of flat timing of the
routed hierarchy against the +/-70 ps window at the pins:

    window slack = SDC slack + 25 ps

because the SDC's input delays at the 888.9 ps period (-max 318 ps,
-min 127 ps) hold the 25 ps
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
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6             102.2       123.1
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              66.8       136.9
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              77.1       146.9
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              72.7       132.2
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4              99.7       125.0
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              64.5       139.1
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              98.2       126.3
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              62.8       141.0
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              92.6       131.4
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              57.9       145.2
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              97.6       127.2
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              62.5       141.0
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           47.0 / 58.0              94.4       130.2
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              59.5       144.2
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              92.6       131.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.1 / 57.9              56.9       146.8
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              93.1       131.1
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.2              58.0       145.4
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              93.4       130.9
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              58.5       144.6
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              89.5       134.2
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              54.8       148.1
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              89.0       134.5
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.5 / 58.5              54.2       149.0
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              64.8       157.0
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              61.1       143.1
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              93.7       130.2
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              58.5       144.3
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              67.5       154.8
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              63.6       140.6
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.1 / 59.6              93.7       130.1
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              58.8       144.1
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              93.1       130.7
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              58.0       145.1
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              88.8       134.3
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              54.3       148.8
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              96.2       128.2
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.1              61.3       142.1
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              99.3       125.7
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              64.1       139.3
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              95.7       128.5
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              60.9       142.5
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1             100.0       124.8
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              64.9       138.4
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3             101.7       123.4
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              66.0       137.4
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              79.0       145.4
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              74.3       130.5
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              81.3       143.5
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              76.3       128.4
============  =====  ============================  =======================  ==========  ==========

u_lane0 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1             115.3       128.0
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              97.8       135.2
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1             102.0       140.0
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8             100.2       133.4
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0             113.5       129.5
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              96.0       136.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8             112.6       130.4
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              94.9       137.9
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5             109.5       133.6
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              91.9       140.6
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2             111.8       131.4
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.9 / 33.9              94.3       138.6
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4             109.8       133.6
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              92.1       140.8
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.2 / 32.9             109.1       134.1
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              91.0       141.6
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.2             109.4       133.8
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.9              91.6       141.0
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4             109.5       133.6
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              91.9       140.7
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5             107.3       135.7
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              89.5       142.6
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5             107.1       135.8
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              89.3       142.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              94.4       146.9
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              92.3       140.1
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2             109.9       132.9
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.9              92.2       139.9
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              96.0       145.4
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.5 / 34.7              94.0       138.7
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9             109.9       132.9
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              92.3       140.0
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7             109.6       133.3
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              91.9       140.5
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2             107.5       135.4
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              89.7       142.5
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9             110.9       132.3
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              93.4       139.5
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0             112.5       130.8
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              95.1       137.9
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.4 / 33.2             111.0       132.1
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              93.5       139.3
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4             113.3       129.9
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              95.9       137.1
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6             114.4       128.8
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              96.9       136.2
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7             102.7       139.4
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4             100.9       132.8
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.9             104.0       138.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5             102.1       131.7
============  =====  ============================  =======================  ==========  ==========

u_lane1 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6             101.7       123.5
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              66.3       137.3
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              78.6       145.7
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              74.1       130.8
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4             101.2       123.8
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              65.8       137.7
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              98.0       126.5
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              62.5       141.1
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              98.0       126.7
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              63.0       140.3
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              97.4       127.4
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              62.3       141.2
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           46.9 / 58.0              95.6       129.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              60.6       143.1
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              95.3       129.2
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.0 / 57.9              59.6       144.4
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              94.3       130.1
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.1              59.1       144.3
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              93.8       130.5
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              58.9       144.2
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              91.9       132.2
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              57.0       146.0
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              89.3       134.4
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.4 / 58.5              54.3       148.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              66.2       155.9
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              62.3       141.8
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              91.9       131.8
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              56.7       146.0
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              70.5       152.3
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              66.3       137.9
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.0 / 59.5              93.3       130.6
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              58.3       144.5
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              95.4       128.7
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              60.1       143.0
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              95.5       128.5
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              60.6       142.7
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              97.2       127.3
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.0              62.2       141.2
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              98.8       126.1
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              63.6       139.7
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              96.3       127.9
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              61.5       141.9
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1              98.7       126.0
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              63.7       139.6
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3             100.5       124.4
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              65.0       138.5
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              77.1       146.8
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              72.7       132.2
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              79.3       145.2
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              74.5       130.1
============  =====  ============================  =======================  ==========  ==========

u_lane1 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1             115.1       128.2
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              97.6       135.5
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1             102.8       139.3
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8             101.0       132.7
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0             114.3       128.9
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              96.8       136.1
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8             112.4       130.6
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              94.7       138.0
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5             112.3       130.9
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              94.8       138.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2             111.7       131.6
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.8 / 33.9              94.2       138.7
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4             110.5       133.0
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              92.9       140.2
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.1 / 32.9             110.5       132.8
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              92.5       140.3
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.1             110.0       133.2
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.8              92.3       140.4
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4             109.7       133.4
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              92.1       140.4
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5             108.6       134.4
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              90.9       141.4
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5             107.2       135.8
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              89.3       142.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              95.2       146.2
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              93.1       139.4
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2             108.9       133.8
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.8              91.2       140.8
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              97.6       144.0
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.4 / 34.7              95.6       137.2
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9             109.8       133.1
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              92.1       140.1
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7             110.8       132.2
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              93.0       139.4
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2             111.0       132.2
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              93.3       139.4
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9             111.5       131.7
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              94.0       138.9
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0             112.3       131.0
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              94.9       138.2
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.3 / 33.2             111.3       131.8
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              93.8       139.0
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4             112.7       130.5
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              95.2       137.7
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6             113.7       129.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              96.1       136.8
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7             102.0       140.1
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4             100.2       133.5
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.8             103.1       139.0
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5             101.2       132.5
============  =====  ============================  =======================  ==========  ==========

u_lane2 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6             102.6       122.8
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              67.1       136.5
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              78.3       145.9
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              73.8       131.1
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4             101.9       123.2
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              66.4       137.1
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3             100.4       124.4
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              64.8       138.9
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0             100.2       124.9
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              65.1       138.4
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              98.1       126.8
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              62.9       140.6
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           47.0 / 58.0              93.8       130.7
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              58.9       144.6
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              92.5       131.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.1 / 57.9              56.9       146.9
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              92.4       131.8
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.2              57.3       146.0
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              91.0       133.0
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              56.2       146.7
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              92.4       131.7
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              57.5       145.5
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              90.0       133.7
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.5 / 58.5              55.1       148.1
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              69.0       153.6
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              64.8       139.2
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              91.8       131.9
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              56.6       146.1
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              71.4       151.5
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              67.2       137.1
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.1 / 59.6              93.9       130.0
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              58.9       143.9
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              95.9       128.3
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              60.6       142.6
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              94.7       129.2
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              59.9       143.5
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              94.3       129.9
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.1              59.4       143.8
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7              98.2       126.7
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              63.0       140.3
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9              96.7       127.7
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              61.8       141.6
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1             100.3       124.6
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              65.2       138.1
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3             100.3       124.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              64.8       138.7
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              75.1       148.4
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              70.9       134.0
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              79.5       145.0
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              74.7       129.9
============  =====  ============================  =======================  ==========  ==========

u_lane2 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1             115.6       127.7
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              98.1       135.0
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1             102.7       139.4
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8             100.9       132.8
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0             114.7       128.5
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              97.2       135.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8             113.8       129.3
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              96.2       136.8
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5             113.4       129.9
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              96.0       137.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2             112.1       131.2
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.9 / 33.9              94.5       138.4
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4             109.5       133.9
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              91.8       141.1
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.2 / 32.9             108.9       134.3
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              90.9       141.7
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.2             108.8       134.3
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.9              91.0       141.5
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4             108.1       134.9
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              90.5       141.9
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5             108.9       134.1
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              91.3       141.1
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5             107.7       135.2
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              89.9       142.3
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              96.8       144.7
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              94.7       137.9
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2             108.7       134.1
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.9              90.9       141.0
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              98.1       143.5
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.5 / 34.7              96.1       136.8
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9             110.1       132.8
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              92.4       139.9
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7             111.1       131.9
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              93.4       139.1
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2             110.5       132.6
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              92.9       139.8
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9             109.9       133.2
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              92.3       140.4
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0             111.9       131.3
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              94.5       138.5
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.4 / 33.2             111.5       131.7
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              94.0       138.8
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4             113.5       129.7
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              96.1       136.9
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6             113.7       129.5
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              96.1       136.8
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7             101.0       140.9
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4              99.2       134.4
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.9             103.2       138.9
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5             101.3       132.4
============  =====  ============================  =======================  ==========  ==========

u_lane3 at SS
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           48.1 / 59.6             100.8       124.2
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           47.9 / 59.1              65.6       138.1
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           48.1 / 59.5              77.8       146.3
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           47.8 / 59.0              73.4       131.5
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           48.0 / 59.4             101.8       123.4
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           47.8 / 58.9              66.3       137.2
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           47.9 / 59.3              99.6       125.1
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           47.7 / 58.8              64.1       139.6
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           47.7 / 59.0              98.3       126.5
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           47.4 / 58.5              63.3       140.1
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           47.5 / 58.7              98.4       126.5
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           47.2 / 58.2              63.2       140.3
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           46.9 / 58.0              95.5       129.2
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           46.7 / 57.4              60.5       143.2
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           47.3 / 58.5              93.7       130.6
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           47.0 / 57.9              58.0       145.8
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           47.5 / 58.7              93.7       130.7
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           47.2 / 58.1              58.5       144.9
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           47.6 / 58.9              94.4       130.0
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           47.3 / 58.3              59.5       143.6
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          47.7 / 59.0              92.0       132.0
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          47.4 / 58.5              57.1       145.8
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          47.7 / 59.0              89.2       134.4
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          47.4 / 58.5              54.3       148.8
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          48.3 / 59.9              65.7       156.2
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          48.0 / 59.3              61.9       142.2
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          48.2 / 59.8              91.9       131.8
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          47.9 / 59.2              56.7       146.0
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          48.2 / 59.7              70.3       152.6
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          47.9 / 59.1              66.0       138.1
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          48.0 / 59.5              93.1       130.8
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          47.8 / 59.0              58.1       144.7
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          47.9 / 59.4              95.2       128.9
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          47.6 / 58.8              60.0       143.2
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          47.6 / 58.9              93.8       130.0
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          47.3 / 58.4              59.0       144.3
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          47.4 / 58.6              96.6       127.9
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          47.1 / 58.0              61.6       141.7
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          47.4 / 58.7             100.0       125.1
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          47.1 / 58.1              64.8       138.6
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          47.6 / 58.9             100.0       124.9
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          47.3 / 58.3              64.9       138.5
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          47.7 / 59.1             101.5       123.6
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          47.4 / 58.5              66.2       137.1
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          47.8 / 59.3             100.2       124.6
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          47.5 / 58.7              64.8       138.7
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          47.9 / 59.4              77.8       146.3
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          47.6 / 58.8              73.2       131.6
rx_frame      rise   u_capture.rise[24]$_DFF_P_          48.0 / 59.5              79.3       145.1
rx_frame      fall   u_capture.fall[24]$_DFF_N_          47.7 / 58.9              74.5       130.2
============  =====  ============================  =======================  ==========  ==========

u_lane3 at FF
-------------

============  =====  ============================  =======================  ==========  ==========
Line          Edge   Capture flop                  Clock early / late (ps)  Setup (ps)  Hold (ps)
============  =====  ============================  =======================  ==========  ==========
rx_data[0]    rise   u_capture.rise[0]$_DFF_P_           28.1 / 34.1             114.7       128.5
rx_data[0]    fall   u_capture.fall[0]$_DFF_N_           28.6 / 34.8              97.2       135.8
rx_data[1]    rise   u_capture.rise[1]$_DFF_P_           28.1 / 34.1             102.4       139.6
rx_data[1]    fall   u_capture.fall[1]$_DFF_N_           28.5 / 34.8             100.6       133.0
rx_data[2]    rise   u_capture.rise[2]$_DFF_P_           28.0 / 34.0             114.6       128.6
rx_data[2]    fall   u_capture.fall[2]$_DFF_N_           28.4 / 34.7              97.1       135.8
rx_data[3]    rise   u_capture.rise[3]$_DFF_P_           27.9 / 33.8             113.4       129.7
rx_data[3]    fall   u_capture.fall[3]$_DFF_N_           28.3 / 34.5              95.7       137.1
rx_data[4]    rise   u_capture.rise[4]$_DFF_P_           27.6 / 33.5             112.4       130.8
rx_data[4]    fall   u_capture.fall[4]$_DFF_N_           28.1 / 34.2              95.0       137.9
rx_data[5]    rise   u_capture.rise[5]$_DFF_P_           27.4 / 33.2             112.3       131.0
rx_data[5]    fall   u_capture.fall[5]$_DFF_N_           27.8 / 33.9              94.8       138.2
rx_data[6]    rise   u_capture.rise[6]$_DFF_P_           26.7 / 32.4             110.4       133.1
rx_data[6]    fall   u_capture.fall[6]$_DFF_N_           27.2 / 33.0              92.8       140.3
rx_data[7]    rise   u_capture.rise[7]$_DFF_P_           27.1 / 32.9             109.6       133.7
rx_data[7]    fall   u_capture.fall[7]$_DFF_N_           27.6 / 33.6              91.5       141.1
rx_data[8]    rise   u_capture.rise[8]$_DFF_P_           27.3 / 33.1             109.7       133.5
rx_data[8]    fall   u_capture.fall[8]$_DFF_N_           27.8 / 33.8              91.9       140.7
rx_data[9]    rise   u_capture.rise[9]$_DFF_P_           27.5 / 33.4             110.1       133.1
rx_data[9]    fall   u_capture.fall[9]$_DFF_N_           27.9 / 34.0              92.5       140.1
rx_data[10]   rise   u_capture.rise[10]$_DFF_P_          27.6 / 33.5             108.7       134.4
rx_data[10]   fall   u_capture.fall[10]$_DFF_N_          28.1 / 34.2              91.0       141.3
rx_data[11]   rise   u_capture.rise[11]$_DFF_P_          27.6 / 33.5             107.3       135.7
rx_data[11]   fall   u_capture.fall[11]$_DFF_N_          28.1 / 34.2              89.4       142.7
rx_data[12]   rise   u_capture.rise[12]$_DFF_P_          28.1 / 34.2              94.8       146.6
rx_data[12]   fall   u_capture.fall[12]$_DFF_N_          28.6 / 34.9              92.6       139.7
rx_data[13]   rise   u_capture.rise[13]$_DFF_P_          28.1 / 34.2             108.8       133.9
rx_data[13]   fall   u_capture.fall[13]$_DFF_N_          28.5 / 34.8              91.1       140.9
rx_data[14]   rise   u_capture.rise[14]$_DFF_P_          28.0 / 34.1              97.5       144.1
rx_data[14]   fall   u_capture.fall[14]$_DFF_N_          28.4 / 34.7              95.4       137.4
rx_data[15]   rise   u_capture.rise[15]$_DFF_P_          27.9 / 33.9             109.6       133.3
rx_data[15]   fall   u_capture.fall[15]$_DFF_N_          28.3 / 34.6              91.9       140.3
rx_data[16]   rise   u_capture.rise[16]$_DFF_P_          27.7 / 33.7             110.7       132.3
rx_data[16]   fall   u_capture.fall[16]$_DFF_N_          28.2 / 34.4              93.0       139.5
rx_data[17]   rise   u_capture.rise[17]$_DFF_P_          27.4 / 33.2             110.0       133.1
rx_data[17]   fall   u_capture.fall[17]$_DFF_N_          27.8 / 33.9              92.3       140.3
rx_data[18]   rise   u_capture.rise[18]$_DFF_P_          27.1 / 32.9             111.1       132.1
rx_data[18]   fall   u_capture.fall[18]$_DFF_N_          27.6 / 33.6              93.6       139.3
rx_data[19]   rise   u_capture.rise[19]$_DFF_P_          27.1 / 33.0             112.9       130.4
rx_data[19]   fall   u_capture.fall[19]$_DFF_N_          27.6 / 33.6              95.5       137.6
rx_data[20]   rise   u_capture.rise[20]$_DFF_P_          27.3 / 33.2             113.1       130.1
rx_data[20]   fall   u_capture.fall[20]$_DFF_N_          27.8 / 33.9              95.7       137.3
rx_data[21]   rise   u_capture.rise[21]$_DFF_P_          27.5 / 33.4             114.1       129.2
rx_data[21]   fall   u_capture.fall[21]$_DFF_N_          28.0 / 34.1              96.7       136.4
rx_data[22]   rise   u_capture.rise[22]$_DFF_P_          27.6 / 33.6             113.6       129.6
rx_data[22]   fall   u_capture.fall[22]$_DFF_N_          28.1 / 34.3              96.0       136.9
rx_data[23]   rise   u_capture.rise[23]$_DFF_P_          27.8 / 33.7             102.3       139.8
rx_data[23]   fall   u_capture.fall[23]$_DFF_N_          28.2 / 34.4             100.5       133.2
rx_frame      rise   u_capture.rise[24]$_DFF_P_          27.8 / 33.8             103.0       139.1
rx_frame      fall   u_capture.fall[24]$_DFF_N_          28.3 / 34.5             101.2       132.5
============  =====  ============================  =======================  ==========  ==========
