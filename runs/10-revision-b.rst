Release 1.3: revision B
=======================

Revision B lays out both levels afresh from the release 1.1 function, with
the fixes of the plan's Revision B section. The RTL is that of release 1.1
(``eco/holdoff32.patch`` folded into the sources); the bench and model are
the locked copies. Runs 13 to 16 were made on a scratch build of the
working tree while the fixes were written, one level at a time with
8 threads, and runs 17 and 18 are ``make signoff`` from a clean clone.

Fresh layout of the 1.1 function (run 13)
-----------------------------------------

The top was laid out again from the folded RTL with the release 1.2 flow,
on the release 1.2 lane. The sign-off's size, placement, routing and power
groups gave::

    figures: synth_cells=9689 die_area_um2=43460 core_area_um2=42985 cell_area_um2=2503.4 wire_length_um=1.8289e+05 power_mw=156.93

So the ECO's own overhead was about 12,000 µm of wire (194,952 against
182,892) and no cell area to speak of. Placement and design repair still
added 3,808 and 2,182 buffers. The global-route log named the cause of the
design repair::

    [INFO RSZ-0037] Found 798 long wires.
    [INFO RSZ-9972] Found 1702 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 2148 buffers in 1710 nets.

Trial layouts (run 14)
----------------------

Each line is one trial, with the flow's own figures of the routed level
(hold buffers, placed cell area with spares, routed wire) and, where it
decided something, what it decided.

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Hold buffers
     - Area (µm²)
     - Wire (µm)
     - Outcome
   * - crosstalk cures off
     - top
     - 2,080
     - 2,114.2
     - -
     - placement repair area +82 µm² (was +370), design repair 54
       buffers (was 2,148); hold at FF -5.6 ps after routing, on SRAM
       data inputs fed straight from the scatter flops
   * - and hold cells freed, routed hold repair
     - top
     - 1,552
     - 2,013.1
     - 175,341
     - placement and design repair 872 buffers; hold +8.1 ps
   * - same
     - lane
     - 1,788
     - 3,277.3
     - 82,339
     - hold cells alone do not cut the scan-hop buffers
   * - chains walked by leaf after the tree, 4 µm a leaf change, margin 4 ps,
       spares after placement
     - lane
     - 491
     - 3,256.3
     - 85,689
     - hold goal met, wire 1,942 µm over
   * - 1.5 µm a leaf change
     - lane
     - 695
     - 3,264.9
     - 84,240
     - wire still over, hold over the 600 target
   * - placement density 0.72
     - lane
     - 496
     - 3,281.5
     - 84,786
     - wire still over
   * - spares fixed before placement
     - lane
     - 497
     - 3,287.7
     - 86,984
     - worse: the logic must keep clear of them
   * - no reorder, margin 4 ps
     - lane
     - 1,243
     - 3,310.6
     - 81,804
     - the reorder, not the spares, costs the wire
   * - windows of 32 or 64 flops
     - lane
     - 819 / 728
     - 3,291.5 / 3,271.2
     - 85,000 / 85,040
     - keeping the old course does not give the wire back
   * - chains stitched after placement, leaves whole to one chain
     - lane
     - 343
     - 3,245.6
     - 83,608
     - every lane goal met; kept
   * - SRAM clocks one level up the tree, HB1 and HB2 barred
     - top
     - 1,249
     - 2,112.7
     - 180,013
     - no gain over the same run without the SRAM change (1,249)
   * - chain ends kept, top margin 4 ps
     - top
     - 1,607
     - 2,060.1
     - 180,902
     - hold buffers over the target
   * - top margin 0
     - top
     - 1,371
     - 2,045.9
     - 180,723
     - 
   * - top margin 0, HB1 barred at both levels
     - top / lane
     - 1,075 / 309
     - 2,045.7 / 3,281.9
     - 178,140 / 84,264
     - the lane's wire is over again
   * - top margin 0, HB1 barred at the top alone
     - top
     - 903
     - 2,022.6
     - 175,801
     - kept

Sign-off failures on the way (runs 15 and 16)
---------------------------------------------

The first sign-off of the revised lane failed four groups::

    FAIL  structure    fail undriven: 48 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_flop.CLK, ...
    FAIL  electrical   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
    FAIL  constrained  fail registers: 48 registers are clocked in no mode: spare_0_flop/CLK, ...
    FAIL  record       fail cell_area_um2: 3245.6, recorded as 3339 (within 66.8)

- The spare flop's clock had been left open, and tied low it is still a
  register without a clock. Its clock now joins ``core_clk`` before the tree.
- Stitching after placement comes after the flow's port buffering, so the
  scan ports had no buffer. The stitch now gives each scan port one.
- ``record`` compares with ``runs/signoff.csv``, which the release run
  renews.

The next sign-off failed equivalence::

    FAIL  equiv        fail registers: 1 of 4565 registers' next states differ from the synthesised netlist: u_elastic.g_entry[3].value[18]

The lane's databases were proved stage by stage: the detailed placement was
equal to the RTL and the tree stage was not (2,510 points differ). The walk
back from a scan output had passed through an inverter that also fed logic,
and the restitch had moved that inverter's input to the new last flop. A
chain now keeps its first and last flops, only the SI pins between them are
wired again, and the tree stage is equal to the RTL again.

With these fixes the lane passed every group but ``record``
(27 passed), and the top passed the 24 groups that ran before the run was
stopped for the next layout, ``drc``, ``mutants``, ``levels`` and ``goals``
aside.

CI then failed twice on the new cells: the flow check found the scan
buffers and spares without supplies at global placement (now connected
there), and the floorplan check found the top's spares on only a few rows
of its lattice (a lattice point on a macro now moves to the nearest free
point), and a bound for their spread that did not suit the top's thin
bands (each level now states the reach in ``SPARE_REACH_UM``).

Release runs (runs 17 and 18)
-----------------------------

``SIGNOFF_RECORD=--record make signoff`` ran from a clean clone of
``d72e66b`` (run 17) with ``build/`` on an empty scratch folder and
8 threads. The final DEF of both levels had the checksums of run 16's build
(lane ``95554252d2b6``, top ``9e92534fb992``). Both levels passed, and 14 of
the 15 project checks::

    SIGNOFF PASS tsb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  check-shift-timing  (log in build/checks/check-shift-timing.log)

    Shift paths of the flat hierarchy, shift constraints with scan_en held at 1:
      corner    paths  untimed      setup       hold gated timed
      SS        21899      228    4819.03      21.38  7840 of 7840
      FF        21899      228    4894.00       4.35  7840 of 7840

The 228 untimed scan inputs are those of the spare flops (48 in each lane and
36 at the top), which are tied and on no chain. The check now leaves them
out (``16b75df``); on run 17's build it then times 21,671 paths and passes.
Run 17 was stopped before the release bars, and run 18 repeated the whole
``make signoff`` from a clean clone of ``16b75df``:

::

    SIGNOFF PASS tsb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    15 passed, 0 failed
    SIGNOFF PASS tsb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its final DEF and undated GDS of both levels have the checksums of run 17
(undated GDS: lane ``9b5a845d95b7``, top ``1e544b759ef1``), so every layout
figure below holds for both runs. The whole run took about 78 minutes.

Before and after, by figure. Release 1.2 is run 12 (the ECO'd top) and the
cell classes of ``cell_breakdown.rst`` at release 1.0; revision B is run 17,
whose layouts run 18 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, 1.2
     - Lane, B
     - Top, 1.2
     - Top, B
   * - placed cells
     - 20,540
     - 18,996
     - 18,072
     - 12,750
   * - cell area (µm²), spares included
     - 3,339.0
     - 3,239.6
     - 2,506.7
     - 2,021.8
   * - placement and design repair buffers
     - 575
     - 469
     - 5,922
     - 847
   * - hold buffers
     - 1,718
     - 301
     - 1,305
     - 1,059
   * - spare cells
     - 0
     - 336
     - 0
     - 252
   * - wire (µm)
     - 83,747
     - 82,910
     - 194,952
     - 173,573
   * - power (mW)
     - 10.20
     - 10.17
     - 157.0
     - 154.3
   * - setup WNS at SS (ps), TNS
     - +10.2, 0
     - +8.1, 0
     - +52.0, 0
     - +43.9, 0
   * - hold at FF (ps)
     - +1.4
     - +1.4
     - +7.2
     - +5.9
   * - global route overflow (gcell edges over adjusted capacity)
     - 1
     - 3, all with free tracks
     - 45
     - 2, all with free tracks
   * - router violations, DRC markers beyond the stock ones
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Power by class at TT on the sign-off's workload (mW), from
``scripts/plan/power_classes.tcl`` on runs 12 and 17. The top's SRAM row
holds the views' own power and the specification's macro power, and the
lanes' row the lane's own run four times, as the sign-off counts them.

.. list-table::
   :header-rows: 1

   * - Class
     - Lane, 1.2
     - Lane, B
     - Top, 1.2
     - Top, B
   * - clock tree
     - 1.70
     - 1.75
     - 2.43
     - 2.36
   * - flops
     - 5.54
     - 5.56
     - 6.00
     - 5.95
   * - combinational logic and setup repair
     - 2.46
     - 2.45
     - 0.77
     - 1.48
   * - placement and design repair buffers
     - 0.30
     - 0.26
     - 3.87
     - 0.65
   * - hold buffers
     - 0.11
     - 0.01
     - 0.33
     - 0.39
   * - port buffers
     - 0.09
     - 0.08
     - 0.38
     - 0.33
   * - spare cells
     - 0
     - 0.07
     - 0
     - 0.05
   * - SRAMs
     - 0
     - 0
     - 102.42
     - 102.43
   * - four lanes
     - 0
     - 0
     - 40.80
     - 40.68
   * - total
     - 10.20
     - 10.17
     - 157.00
     - 154.32

The top's repair buffers gave back 3.2 mW, of which its own logic took
0.7 mW back in driving the long nets that the buffers had split. The lanes
saved the hold buffers' 0.1 mW, and their spare flops' clock pins cost
0.07 mW.

What was not done
-----------------

- Placement by region along the data flow, register copies and a pipeline
  stage were not tried: the long lane and SRAM nets now meet their limits
  with few buffers.
- Clock gating at the top, and more of it in the lanes, was left out; the
  power goals were met without a change of the RTL.
- Further DRC draws were not made on revision B; run 17's own draw is the
  only one.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``2abf18d`` with an empty ``HOME`` passed all
8 steps (bench, mutants and coverage at both levels, latency on RTL, the
lane's flow check and equivalence, early sign-off of both levels and the
floorplan check of both) in about 10 minutes.
