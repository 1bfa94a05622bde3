First placement of both levels
==============================

The first full-size netlists were taken through detailed placement at both
levels, with scan flops swapped in, chains stitched by location, clock gates in
place, 5% OCV and the 25 ps setup uncertainty, at SS with placement
parasitics and ideal clocks. The RTL then still had ``DESKEW_DEPTH`` at 32.

==================================  =====================  =====================
Figure                              Lane                   Top (lanes apart)
==================================  =====================  =====================
Cells after synthesis               16,820 (4,192 flops)   9,526 (3,340 flops)
Die                                 65.232 x 81.000 um     291.600 x 145.530 um
Utilization, floorplan / placed     57.8% / 59.5%          52.0% / 53.9%
WNS after global placement          +44.7 ps               +15.9 ps
WNS after detailed placement        +44.8 ps               -21.2 ps
==================================  =====================  =====================

Cause
-----

The only failing path at the top was ``scan_in[5]`` to ``u_lane1/scan_in[0]``
at -21.2 ps, with ``scan_in[10]`` and ``scan_in[15]`` close behind. Chain 0
of each lane starts on a falling-edge capture flop on the lane's south edge,
and the flow SDC launched its input on the rising edge, so the path had half a
cycle across about 180 um of wire.

Fix
---

The first chain's scan input is launched on the falling edge and keeps a whole
period. The top's own register paths had +137 ps or more, so no RTL change
was needed. The lane was resized for ``DESKEW_DEPTH`` = 40 afterwards (see
the record of the first route).
