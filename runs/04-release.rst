Release run
===========

``make signoff`` ran from a clean clone of commit 06073b2, with ``build/`` on
an empty scratch folder and 8 threads. It rebuilt both levels from synthesis
to GDS, wrote the hand-off, ran the sign-off command on the lane and then on
the top (with ``--record``), and then the project's own checks. It took about
30 minutes, most of it in the two sign-off runs.

Both levels gave SIGNOFF PASS: the lane with 26 checks passed, the top with 29,
and every project check passed.

=============================  ===============  ===============
Figure                         Lane             Top
=============================  ===============  ===============
Setup WNS, func SS             +10.2 ps         +51.9 ps
Hold, func FF                  +1.4 ps          +7.9 ps
Setup, shift SS                +85.3 ps         +1,925 ps
Clock latency / skew (SS)      159 / 45 ps      263 / 24 ps
Power (workload, TT)           10.2 mW          156.9 mW with lanes and SRAMs
Static IR drop                 0.30%            1.51%
DRC, router violations         0, 0             0, 0
Mutants, all / control         29 of 30, 19/20  29 of 30, 20/20
Coverage, lines / branches     99.2% / 98.9%    99.5% / 99.4%
=============================  ===============  ===============

Flat timing of the whole hierarchy gave +29.2 ps setup at SS and +5.7 ps hold
at FF in functional mode, and +79.2 / +5.7 ps in shift mode. The worst setup
path runs inside each lane from the alignment search's mismatch flags to its
``NOLOCK`` flag (18 levels of logic). The worst hold paths are scan paths
between neighbouring flops.

The top's IR analysis carries each lane's power from the lane's own run, so the
macros draw 143.2 mW in it against 52 mW for the SRAMs alone. The drop peaks at
the record queue's SRAMs in the north-east corner.

What was not checked
--------------------

- The SRAMs have only typical timing views and no layout: their paths, their
  power and the IR drop are estimates, and DRC and LVS see them as black boxes.
- The kit has no antenna rules, so antennas were not judged.
- The lane's hold at FF (+1.4 ps alone) is the thinnest margin of the run.
