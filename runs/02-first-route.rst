First route to GDS
==================

Both levels were taken from placement through the clock trees, routing, fill
and GDS, and the lane's views were written from the routed lane, one corner a
session. ``DESKEW_DEPTH`` was 40 from here on. The figures are the flow's own
reports, each corner timed in its own session with its extracted parasitics.

=====================  ================  ================  ================  ================
Stage                  Lane SS           Lane FF           Top SS            Top FF
=====================  ================  ================  ================  ================
After clock trees      +1.0 / +23.3      +75.1 / +5.5      +44.8 / +22.4     +69.7 / +10.1
After global route     +7.7 / +24.7      +76.2 / +2.8      +47.7 / +22.4     +74.6 / +5.1
After detailed route   +8.6 / +22.6      +76.9 / +1.6      +52.5 / +21.5     +76.6 / +8.5
=====================  ================  ================  ================  ================

Each cell gives setup WNS / worst hold in ps; TNS was 0 everywhere. Global
route overflowed one gcell edge by one track at each level, and the router
left no DRC violation. Flat functional timing of the whole hierarchy gave
+23.5 ps setup at SS and +8.5 ps hold at FF.

What failed on the way
----------------------

- The first global route of the top stopped on 2,034 SRAM pins that lay off
  the M4 tracks. The SRAMs are now placed on the track grid.
- The tree builder put a buffer on each ``rx_clk`` north of its lane and added
  62 ps to the capture clock. The top now builds a tree for ``core_clk``
  alone, since each lane's rx tree is inside the lane.
- The capture clock buffers had the same names as their nets, and the
  sign-off netlist reader dropped two nets' parasitics. They were renamed.
- Removing the port buffers of the link lines left 104 ports without a
  buffer and 108 nets without wire in sign-off. The buffers stay, and the link
  pins moved to M7. They cost about 40 ps of capture setup, which leaves
  +51 ps.

Not checked in this run: anything beyond the flow's own timing reports.
