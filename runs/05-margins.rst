Margins of the release run
==========================

We read the timing margins of run 4 (commit 06073b2) path by path: the
sign-off command's reports of each level (``func`` mode, setup at SS and hold
at FF) and the project's flat timing of the top with its four lanes
(``check-flat-timing``). The flat worst paths were then reported in full by a
timing session of our own on the same inputs as the flat check: sign-off's
netlists and extracted parasitics of both levels, ``tsb.func.sdc`` and
``crossings.sdc``. That session gave the flat figures of the check to the
tenth of a picosecond (+29.2 ps setup, +5.7 ps hold). Nothing was rebuilt or
repaired.

Note that the sign-off reports give times in ns and the flat session in ps.

.. list-table::
   :header-rows: 1
   :widths: 8 8 10 37 37

   * - Level
     - Check
     - Slack
     - Worst path
     - Limited by
   * - lane
     - setup
     - +10.2 ps
     - ``cfg_wdata[7]`` to ``u_config.port_data[7]``
     - the 714 ps input budget, two hold buffers on the path and the derated capture clock
   * - lane
     - hold
     - +1.4 ps
     - ``cfg_wdata[1]`` to ``u_config.port_data[1]``
     - the 0 ps input budget and a capture clock 13 ps after the reference
   * - top
     - setup
     - +51.9 ps
     - ``rx_data3[5]`` into ``u_lane3``
     - the link budget, with two port buffers in series ahead of the capture flop
   * - top
     - hold
     - +7.9 ps
     - ``u_pretrig`` scan hop, ``slice[7]`` QN to ``slice[11]`` SI
     - 22 ps of skew between two leaf buffers, with no cell between the flops
   * - flat
     - setup
     - +29.2 ps
     - ``u_laneN/u_align.mismatch[11]`` to ``u_laneN/u_config.nolock``
     - 17 gates, most of them RVT, and a launch clock later than the capture clock
   * - flat
     - hold
     - +5.7 ps
     - ``cmd_data[22]`` to ``u_command.pin_data[22]``
     - the 0 ps input budget and a capture clock 25 ps after the mean arrival

The lane
--------

Both of the lane's worst paths are ports of the configuration bus, and so are
the next four of each check. These ports have an input delay of 714 ps (max)
and 0 ps (min) from the mean ``core_clk`` arrival, which leaves the lane
150 ps at SS from the pin to its register. In the worst setup path sign-off
takes the reference late (173.5 ps) and the capture clock early (142.9 ps),
and the data pass two hold buffers that cost 70 ps at SS::

                                  0.7140    0.8875 v input external delay
         1    0.7976    0.0131    0.0013    0.8889 v cfg_wdata[7] (in)
         1    0.8607    0.0119    0.0300    0.9189 v hold2429/Y (BUFx2_ASAP7_75t_R)
         1    0.7371    0.0154    0.0399    0.9587 v hold2430/Y (BUFx4_ASAP7_75t_R)
         1    0.5933    0.0090    0.0231    0.9818 v input44/Y (BUFx2_ASAP7_75t_L)
                        0.0280    0.0005    1.0318 ^ u_config.port_data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0102   slack (MET)

At FF the same kind of path must be at least 28 ps long: 8 ps of
uncertainty, 6.6 ps of hold time, and a capture clock 13.3 ps after the
reference (101.6 against 88.3 ps). It is 29.4 ps::

                                  0.0000    0.0883 v input external delay
         1    2.6330    0.0105    0.0145    0.1032 v input38/Y (BUFx2_ASAP7_75t_R)
         1    0.6547    0.0051    0.0144    0.1176 v hold2461/Y (BUFx2_ASAP7_75t_R)
                        0.0192    0.0007    0.1016 ^ u_config.port_data[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0014   slack (MET)

The two margins therefore trade against each other on the same 27 port
registers. The cells between pin and register take about 2.2 times as long at
SS as at FF (the three cells of ``cfg_wdata[7]`` take 39 ps at FF and 94 ps at
SS), so each picosecond of hold delay added at FF costs about two of setup at
SS. The flow's own final timing shows the same squeeze on the same ports
(+8.9 ps setup on ``cfg_wdata[7]``, +1.6 ps hold on ``cfg_addr[2]``), next to
the lane's sample outputs at +8.6 ps.

The lane's logic has more room. The alignment search's path from
``u_align.mismatch[11]`` to ``u_config.nolock``, the worst flop-to-flop path,
has +29.2 ps in the lane alone, as in flat timing.

In flat timing these port paths are real paths from the top's command
registers, with +74.6 ps of hold on ``u_lane0/u_config.port_data[1]`` and
+567.2 ps of setup on ``port_data[7]``. The thin lane margins are those of the
budget window, and the die does not see them.

The lane's worst hold path apart from the ports is a scan hop in the
``rx_clk`` domain, ``u_capture.rise[12]`` QN to
``u_elastic.g_entry[0].value[12]`` SI, at +10.2 ps.

The top
-------

The top's worst setup path is a link line into a lane's capture flop. The
flat session shows what lies behind the lane pin: the top's port buffer and
the lane's own, 61 ps in all, ahead of a capture clock of 42.5 ps::

                                318.0000  318.0000 v input external delay
         1    4.9161   19.0856   25.8123  350.3813 v input357/Y (BUFx3_ASAP7_75t_SL)
         2    1.1727   13.4559   35.0757  385.4569 v u_lane3/input68/Y (BUFx2_ASAP7_75t_R)
                                444.4500  444.4500   clock rx_clk3 (fall edge)
                                 42.5327  486.9827   clock network delay (propagated)
                                           51.7279   slack (MET)

The input delay already holds the 25 ps capture target, so the line keeps
51.7 ps beyond it. The top's worst ``core_clk`` setup path is the 32-bit
``u_records.lost_count`` increment at +84.7 ps, 24 gates that are mostly SLVT
already.

The top's worst hold path is a scan hop between two flops of the
pre-trigger slice on different leaf buffers. The capture clock comes 22.3 ps
after the launch clock, and the shared part of the two clock paths gives back
only 14.4 ps of derate::

        33   47.4673    0.0269    0.0235    0.1502 ^ clkbuf_leaf_9_core_clk/Y (BUFx16f_ASAP7_75t_L)
                        0.0346    0.0068    0.1570 ^ u_pretrig.g_slice[0].slice[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2936    0.0142    0.0320    0.1891 v u_pretrig.g_slice[0].slice[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0142    0.0001    0.1891 v u_pretrig.g_slice[0].slice[11]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
        34   46.3955    0.0350    0.0269    0.1751 ^ clkbuf_leaf_8_core_clk/Y (BUFx10_ASAP7_75t_L)
                        0.0365    0.0042    0.1793 ^ u_pretrig.g_slice[0].slice[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0144    0.1729   clock reconvergence pessimism
                                            0.0079   slack (MET)

Flat timing
-----------

The worst flat setup path is the alignment search in each lane, 17 gates
after the flop, 15 of them RVT. Its launch clock arrives 36.8 ps after the
capture clock, of which 21.3 ps is given back as shared path::

                                275.6349  275.6349   clock network delay (propagated)
         3    1.7942   35.7742   72.3297  347.9646 ^ u_lane1/u_align.mismatch[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
         2    1.8511   22.6867   50.8422  748.1812 v u_lane1/_20605_/Y (MAJx2_ASAP7_75t_R)
         1    0.9588   18.8759   46.8135  794.9948 v u_lane1/_20606_/Y (MAJx2_ASAP7_75t_R)
         1    2.9299   41.1429   66.8862 1030.0762 v u_lane1/_29564_/Y (OR5x1_ASAP7_75t_L)
         1    0.5605   21.7024   47.8142 1077.8904 v u_lane1/_29566_/Y (OA332x1_ASAP7_75t_L)
                                238.8800 1127.7800   clock network delay (propagated)
                                 21.2781 1124.0582   clock reconvergence pessimism
                                           29.2142   slack (MET)

The worst flat hold path is a command input at the top, whose register's clock
arrives 24.9 ps after the mean arrival that the input delay counts from::

                                147.5260  147.5260   clock network delay (propagated)
                                  0.0000  147.5260 v input external delay
         1    1.5369    7.4274   14.1876  163.3360 v input245/Y (BUFx2_ASAP7_75t_R)
         1    3.3140    9.6080   14.0686  177.4046 v rebuffer6107/Y (BUFx3_ASAP7_75t_R)
         1    0.6178    5.0098   15.4038  192.8084 v hold7796/Y (BUFx2_ASAP7_75t_R)
                                172.4698  172.4698   clock network delay (propagated)
                                            5.7426   slack (MET)

What we would try next
----------------------

Every step below works on the layout at the cause. None of them changes a
constraint, the uncertainty or the derate.

- Lane ports: build the hold delay of the configuration-bus registers from
  what has the smallest ratio between SS and FF. The kit has one set of
  extraction rules, so wire delay is the same at both corners, while the RVT
  buffers now used take about 2.2 times as long at SS. A shorter lane tree
  (159 ps at SS) would also narrow the 30.6 ps between the late reference and
  the early capture clock at SS, since the derate grows with the insertion.
- Alignment search: swap the RVT gates of the ``mismatch`` to ``nolock`` cone
  to LVT, and place ``u_config.nolock`` on a leaf that is not earlier than
  the ``mismatch`` flops. A pipeline register would need an RTL change, with
  this record as its reason.
- Top scan hops: stitch the chains so that neighbours share a leaf buffer,
  rather than adding hold buffers to a path with no logic.
- Command inputs: move the ``u_command.pin_*`` registers to a leaf closer to
  the mean arrival, since they sit 25 ps after it within the 44 ps allowed.
- Link lines: take the top's port buffer off the ``rx_data`` and
  ``rx_frame`` lines, which then pass only the lane's own port buffer before
  the capture flop.

What was not checked
--------------------

- Shift mode and the TT corner were not read path by path.
- The SRAM paths rest on the macros' typical views with the 10% derate, as
  in run 4.
- The steps above were not tried, so their gain is not known.
