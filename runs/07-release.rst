Release 1.0
===========

``make signoff`` ran from a clean clone of commit 32449dd, with ``build/`` on
an empty scratch folder and 8 threads (``SIGNOFF_RECORD=--record``). It
rebuilt both levels from synthesis to GDS with the views of each mode and the
hand-off, ran the sign-off command on the lane and then on the top, the
project's 14 checks, the hand-off again and the cell breakdown, and then the
sign-off command with ``--release`` on each level, each into a folder of its
own. It took about 70 minutes: 5 for the layout, 28 for the two sign-off
runs, 19 for the checks (most of it the gate-level latency builds) and 22 for
the two release runs.

Every sign-off run gave SIGNOFF PASS and every project check passed::

    SIGNOFF PASS tsb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    14 passed, 0 failed
    SIGNOFF PASS tsb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two runs wrote ``signoff.csv`` with ``--record``, so their
``record`` check was not applicable. The release runs compared their figures
with it and passed. The lane's DEF is byte for byte that of runs 4 to 6, and
the top's that of run 6.

=============================  ===============  ===============
Figure                         Lane             Top
=============================  ===============  ===============
Setup WNS, func SS             +10.2 ps         +52.0 ps
Hold, func FF                  +1.4 ps          +7.2 ps
Setup, shift SS                +85.3 ps         +1,925 ps
Clock latency / skew (SS)      159 / 45 ps      255 / 22 ps
Clock-pin slew at TT           26.7 ps          52.5 ps
Power (workload, TT)           10.2 mW          156.8 mW with lanes and SRAMs
Static IR drop                 0.30%            1.52%
Die area goal                  5,530 um2        43,460 um2
DRC, router violations         0, 0             0, 0
Mutants, all / control         30 of 30, 20/20  29 of 30, 20/20
Coverage, lines / branches     99.6% / 99.5%    99.8% / 99.7%
=============================  ===============  ===============

Flat timing of the whole hierarchy gave +29.2 ps setup at SS and +8.0 ps hold
at FF in functional mode, and +79.2 / +8.0 ps in shift mode. The clock-path
slew limit of 80 ps held at every pin of the trees: the top's worst is
72.7 ps at SS, 64.1 ps at TT and 60.6 ps at FF, at the input of one leaf
buffer, and the lane's 41.1 ps at SS. The latency traces gave 4 cycles from
the lanes to ``trig_out`` and 1,028 to ``smp_data`` on the RTL and on both
levels' synthesis and final netlists.

Worst paths
-----------

==========  =======  ========  ==========================================================
Level       Check    Slack     Path, and what limits it
==========  =======  ========  ==========================================================
lane        setup    +10.2 ps  ``cfg_wdata[7]`` to ``port_data[7]``: the 714 ps input
                               budget and two hold buffers on the same path
lane        hold     +1.4 ps   ``cfg_wdata[1]`` to ``port_data[1]``: the 0 ps input budget
                               with the capture clock 13 ps after the reference
top         setup    +52.0 ps  ``rx_data1[2]`` into lane 1's capture check, through its
                               port buffer (29 ps), against the 318 ps input budget
top         hold     +7.2 ps   ``scan_in[0]`` into lane 0, launched on the falling
                               ``rx_clk0`` edge with no external delay, through its port
                               buffer
flat        setup    +29.2 ps  ``u_lane2/u_align.mismatch[11]`` to
                               ``u_lane2/u_config.nolock``, 17 gates of the search
flat        hold     +8.0 ps   ``u_trigger.data_word[146]`` to
                               ``u_reorder.word_data[177]``, a scan hop
==========  =======  ========  ==========================================================

The lane's two thin margins are the same 27 configuration-bus port registers,
whose budgets leave a window of about 10 ps between setup at SS and hold at
FF. In flat timing the same paths have +74.6 ps of hold and +567 ps of setup.
``05-margins.rst`` gives the report lines and what would be tried next.

What was not checked
--------------------

- The SRAMs have only typical timing views and no layout: their paths, their
  power and the IR drop around them are estimates, and DRC and LVS treat them
  as black boxes.
- The kit has no antenna rules.
- DRC ran on the sign-off's sample of windows (36 of the lane's 63, 90 of the
  top's 450). The further draws in ``drc_draws.rst`` bring that to 62 and 185.
- The latency traces from the lanes run in the project's own builds only,
  since the sign-off's bench may not look inside the design.
