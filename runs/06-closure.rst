Closure at the frozen outline
=============================

Two runs changed the top's layout after the release of commit 06073b2. Both
were built from a clean clone in a scratch folder, and both were signed off
there with the full sign-off command at each level. The lane's netlist, DEF
and timing views came out byte for byte as in run 4, since nothing that the
lane reads had changed, so its sign-off figures stand as in run 4.

Run 5: rows one row up
----------------------

The routed top of run 4 had 132 shapes outside its die. The first row of the
core started on the die's south edge, so half of its supply rail on M1 and
M2 lay below the edge, and the M3 and M5 straps with their vias ended 23 nm
below it. The M7 straps, which are the top's supply pins, started 9 nm below
it, and the abstract's obstructions 23 nm below. Trimming the straps in
``flow/tsb/pdn.tcl`` would have left the rail itself outside, and a rail cut
to half its width breaks the minimum width. The core therefore starts one row
up, at 0.27 µm, and keeps its 548 rows. The lanes stay flush with the edge.
The new check ``make check-die-bounds`` holds every instance, pin, wire and
blockage of each routed database, and every layer of each stream file, inside
the die.

::

    tsb: 132 shapes outside the die                        (run 4, 06073b2)
      outside: pin VDD M7 (283.980 -0.009) (284.268 147.969)
      outside: layer 10/0 spans (0.54,-0.022;291.06,147.982)
    tsb: 0 shapes outside the die                          (run 5, c6f22de)
    tsb: 39 layers in the stream file, 0 reaching outside (0 0) (291.6 149.04)

The same run brought the clock-path slew limit of 80 ps into the functional
and shift constraints of both levels (the derivation is in the plan, section
"Clock-path slew"). The top met it, but narrowly: the flat sessions read
78.1 ps at SS on ``u_records.wptr[3]``. The 16 leaves that carry an SRAM clock
pin were the slowest. Each is driven by a BUFx8 from the tree, and the SRAM
pin, hung on the leaf after the tree is built, loads it like some forty
flops.

::

    clknet_leaf_101_core_clk BUFx8_ASAP7_75t_L 26 sinks 78.7 ps    (u_records.u_sram_high rclk)
    clknet_leaf_57_core_clk  BUFx8_ASAP7_75t_L 30 sinks 78.2 ps    (bank 0, macro 2)
    clknet_leaf_8_core_clk   BUFx8_ASAP7_75t_L 27 sinks 77.6 ps    (bank 0, macro 0)

Run 6: a stronger driver on the SRAM leaves
-------------------------------------------

``flow/tsb/sram_clocks.tcl`` now raises the driver of each leaf that takes an
SRAM clock pin to BUFx16f. On the parasitics of run 5, the swap alone took
those leaves from 78.7 ps to 60.6 ps (BUFx12f gave 67.6 ps, BUFx24 56.3 ps).
The top was laid out again from the clock tree stage. The slowest clock pin
at SS is now the input of a leaf buffer at the end of a long trunk wire. The
SRAM clock pins arrive earlier, closer to the lanes' window: the latest one at
SS moved from 257.7 ps to 251.3 ps, against lane flops at 225.5 to 240.8 ps.
Hold repair then needed 326 fewer buffers.

==========================================  =========  =========  =========
Figure (top, sign-off unless named)         Run 4      Run 5      Run 6
==========================================  =========  =========  =========
Setup WNS, func SS                          +51.9 ps   +48.0 ps   +52.0 ps
Hold, func FF                               +7.9 ps    +7.5 ps    +7.2 ps
Clock-path slew, SS (check-clock-slew)      73.1 ps    78.1 ps    72.7 ps
Clock-path slew, TT (check-clock-slew)      63.2 ps    61.5 ps    64.1 ps
Clock-path slew, FF (check-clock-slew)      60.8 ps    58.0 ps    60.6 ps
Clock-pin slew at TT (sign-off)             52.4 ps    56.0 ps    52.5 ps
``core_clk`` insertion, SS (check-clocks)   305.0 ps   294.1 ps   287.3 ps
``core_clk`` skew, every sink (SS)          32.8 ps    33.2 ps    25.8 ps
Top sinks outside the lanes' window (SS)    19.0 ps    17.3 ps    10.5 ps
Flat hold, func FF (check-flat-timing)      +5.7 ps    +8.4 ps    +8.0 ps
Placed cells, hold buffers                  17,934,    17,883,    17,612,
                                            1,575      1,631      1,305
Shapes outside the die                      132        0          0
==========================================  =========  =========  =========

The flat sessions hold the 80 ps limit at every pin of the trees, buffer
inputs included. The sign-off command's own 60 ps bar at TT applies to the
registers' clock pins, where the top reads 52.5 ps. At the inputs of a few
leaf buffers the flat session reads up to 64.1 ps at TT, which our limit
allows and no sign-off bar covers.

The lane's trees stay well inside the limit: 41.1 ps at SS, at the input of
its capture buffers.

What was not run
----------------

- The top's DRC draws beyond the sign-off's own sample were made on the layout
  of run 6 (see ``drc_draws.rst``). Run 5 had only the sign-off's sample.
- No repair of the lane was tried: its layout is unchanged, and what limits
  its margins is in ``05-margins.rst``.
