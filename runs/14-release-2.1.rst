Release 2.1: revision D, the capture centred and the top's Vt as planned
========================================================================

Revision D is a new layout of release 2.0's function, RTL and constraints,
signed off at both grades under the same four configurations
(``tsb_lane_1250``, ``tsb_1250``, ``tsb_lane``, ``tsb``). The lane is rebuilt
from the same sources and is revision C's lane, with the same DEF. The top
is laid out again with a buffer on each ``rx_clk<k>`` port and with the kit's
barred cells in force. The plan is the section "Revision D" of the
*Ayagoz-TSB plan*, and its review the rows DR-D1 to DR-D8 of the design
review.

Run 39 read release 2.0's layouts: the capture paths, the three
driving-cell cases, the flop flavours by stage, the barred cells and the
top's IR drop. Run 40 was the trial layouts of revision D and run 41 their
sign-offs. Run 42 is ``make signoff`` of the release commit from a clean
clone with ``SIGNOFF_RECORD=--record``, and run 43 timed CI.

Release 2.0's layouts
---------------------

Run 39 worked on run 36's build.

* ``make capture-paths`` traced the worst setup line (``rx_data0[11]`` into
  its falling-edge flop) and the worst hold line (``rx_data2[0]`` into its
  rising-edge flop) cell by cell at SS and FF (the plan's section "Capture
  paths of revision C"). At SS the setup line's d - c was 47.4 ps against
  its bound of 55.1 ps, 23.3 ps of it from the top's port buffer and M6
  detour, and c had no cell at the top.
* ``make check-capture`` in the three driving-cell cases failed at 1,250 MHz
  on the balance (67.2 to 68.6 ps apart at SS) and on setup without the
  clock cell (9.5 ps), and passed at 1,125 MHz.
* The top's flops were LVT after the floorplan and the first placement, and
  2,483 RVT and 87 SLVT after global placement, 3,165 RVT after the repair
  behind the tree. ``make check-vt-utilization`` with the barred cells failed
  on the top: 6,061 instances of 49 barred cells, among them 3,162 RVT and
  14 SLVT scan flops, 2,815 ``xp``-size logic cells and 70 ``HB1xp67``. The
  lane had none.
* The top's IR check, run alone twice (``make ir-lanes``) with the lanes at
  11.25 and at 10.14 mW, read the same worst drop, 11.789 mV (1.6841%), at
  the record SRAM ``u_records.u_sram_low``. With the lanes at 10.14 mW no
  node north of 83.2 µm moved by 1 µV or more.

Trial layouts
-------------

* Run 40a: the top with a ``BUFx6f_ASAP7_75t_SL`` on each ``rx_clk<k>``
  port and a guard after each repair step that puts flops back on LVT. The
  guard found 2,570 flops moved off LVT by global placement and 3,159 by the
  repair behind the tree. A replay of global placement from the same
  database moved none when the stage was run by hand, and 2,570 when the
  stock flow ran it: the flow unsets each variable that the design settings
  change with ``override`` before it runs a stage, and the top's settings
  added ``HB1xp67`` to the barred cells that way, so every stage of the top
  ran with none. The level's additions now go on the layout's command line.
* Run 40b: with the barred cells in force the guard found no flop to put
  back. Capture balance at SS at 1,250 MHz was 20.7 to 27.0 ps.
* Run 40c: the clock buffer in the lines' cell, ``BUFx3_ASAP7_75t_SL``:
  balance 4.1 to 9.9 ps. The routed repair then added 121 ``HB1xp67``,
  since the routing step sets no barred cells, and it now sets them again.
  ``make checks`` on this layout failed the clock-path slew (86.0 ps at SS
  at the lanes' capture buffers and tree roots, limit 80 ps) and the cell
  breakdown (the new buffers fitted no class).
* Run 40d: with the clock cell swapped in run 40c's netlist, ``BUFx4f`` and
  ``BUFx5`` SLVT and ``BUFx6f`` LVT gave 70.2, 63.0 and 61.5 ps of slew and
  balances of 3.4 to 9.9, 1.4 to 7.4 and 6.2 to 12.1 ps. Laid out with
  ``BUFx5``, the top came to 11.2 to 18.5 ps, because repair had resized some
  lines' buffers (a few to ``BUFx2`` RVT). With the lines' buffers under
  ``dont_touch`` as well, the balance was 3.1 to 6.8 ps and the slew 63.9 ps.
* Run 41: the sign-offs of run 40c's layout (lane as in run 36) passed
  every check at both grades but ``record``, whose rows were release 2.0's
  (top setup +42.0 ps against the recorded +7.5 ps).
* Run 41 also met a full disk: a probe loop of this work wrote 36 GB of
  output, and the first lane sign-offs ended on it (gate simulation, DRC
  and mutants could not write). The loop was stopped by its process id and
  the lane sign-offs were run again whole.

First release run
-----------------

Run 42 is ``SIGNOFF_RECORD=--record make signoff`` of ``7f99188`` from a
clean clone (111 minutes). Its layouts have the checksums of run 40d. All
four configurations gave SIGNOFF PASS, and again with the release bars (28,
28, 30, 30 checks). The project checks passed 15 of 16 at 800 ps and 6 of 7
at 888.9 ps: ``check-clocks`` failed at both grades on the plan's 10 ps
between the four lane clock pins, 11.6 ps at SS and 10.8 ps at FF at the
lanes' first tree cells, which the trials had met by chance (6.0 ps in
revision C, 8.8 ps in run 40c). The tree builder gives each lane pin a leaf
buffer of its own and balances the pins only within its 20 ps bound. Every
other figure of run 42 met its target, among them the capture (balance 2.4
to 6.1 ps at SS at 1,250 MHz, at least 47.7 ps in every case), flat FF hold
+9.79 ps, and the IR comparison below.

Run 43 sized the four leaf buffers after the tree for one arrival at the
lanes' first cells, the pin's arrival plus the lane's own tree at the pin's
slew (``flow/tsb/lane_pins.tcl``). Balancing the pins alone left 7.7 ps at
the lanes' first cells, since a weaker leaf buffer slows the lane's own
tree too; with the lane's tree counted it was 2.1 ps at SS and 3.6 ps at FF
(``make check-clocks`` on the flow's extraction).

Release run
-----------

Run 44 is ``SIGNOFF_RECORD=--record make signoff`` of ``d22f174`` from a
clean clone (114 minutes to the last check and the model figures; the script's own IR step was still running when this record was written, and the IR figures come from the same partial sign-offs run beside it on the same build minutes). The lane's DEF and undated GDS are run 36's
(``layout_sums.txt``). All four configurations gave SIGNOFF PASS, and again
with the release bars:

::

    tsb_lane_1250   SIGNOFF PASS, 27 checks; with the release bars 28
    tsb_lane        SIGNOFF PASS, 27 checks; with the release bars 28
    tsb_1250        SIGNOFF PASS, 29 checks; with the release bars 30
    tsb             SIGNOFF PASS, 29 checks; with the release bars 30

The hand-off (both grades) and the project checks followed on the same
build: 16 of 16 at 800 ps (``make checks``) and 7 of 7 at 888.9 ps
(``make checks-1125``: flat timing, clocks, capture, Gray skew, lane
inputs, shift timing and clock slew), ``checks.txt``. Flat timing gave
+34.9 ps of setup at 800 ps and +56.4 ps at 888.9 ps, and +9.8 ps of
hold at FF in both modes. The four lane clock pins are 3.2 ps at SS and 5.2 ps at FF apart. The
capture keeps at least 47.5 ps of window slack in every case,
corner and grade, and the lanes' balance at SS at 1,250 MHz is 3.5 to 6.2 ps
(``capture_table.rst`` and ``capture_table_1125.rst``). The half-cycle
paths keep at least 193.6 ps of setup at SS, the shift-mode hold from
``scan_in[5k]`` is at least 58.4 ps at FF, and the lane's
shift-mode hold at its capture D pins is 9.34 ps at FF
(``make lane-capture-hold``). The top's 3,423 flops are all LVT and no
final netlist holds a barred cell. Trigger out stays 4 cycles after the
lane's output register and ``smp_data`` 1,028 cycles on RTL, synthesis
and final netlists.

The bad inputs of the new checks were run on the same build after the
run: ``make check-capture-faults`` (the balance fault failed the 20 ps bound in every lane, the jitter fault the 25 ps floor), ``make check-clocks-faults`` (half-cycle setup down to -106 ps), ``make check-vt-utilization-faults`` (one RVT flop, that instance alone), ``make capture-paths`` and ``make ir-report-faults`` (each spoiled voltage or current file stopped the report). Each failed as it should.

The top's IR check ran twice more alone at 1,250 MHz, with the lanes at
their own grade's power and at the 1,125 MHz power (``make ir-lanes``):
the worst drop stayed 11.789 mV (1.6841%) at the record SRAM ``u_records.u_sram_low``,
and the nodes that moved lie within 3 µm of the lanes' north edge (the integration notes' section
"Power and IR drop").

The capture paths of run 44 (``make capture-paths``), for the lines that
release 2.0 had as worst and for run 44's own worst lines:

the tables are in ``capture_paths_revd.rst``. At SS, ``rx_data0[11]``'s d - c went from 47.4 to 14.5 ps, the top's share from +23.3 to -14.0 ps, and ``rx_data2[0]``'s from -16.7 to -52.5 ps. Run 44's own worst setup line is ``rx_frame3`` (d - c 19.7 ps at SS).

Before and after
----------------

Release 2.0 is run 36 (and run 39's reading of its layouts), release 2.1 run
44. Capture window slacks are setup / hold over the four lanes, in ps, from
``make check-capture``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 800 ps
     - Release 2.0, 888.9 ps
     - Release 2.1, 800 ps
     - Release 2.1, 888.9 ps
   * - capture, signed-off case, SS
     - 32.7 / 100.8
     - 54.2 / 122.8
     - 59.9 / 64.3
     - 81.4 / 86.3
   * - capture, signed-off case, FF
     - 67.8 / 105.7
     - 89.3 / 127.7
     - 91.2 / 80.0
     - 112.7 / 102.0
   * - capture, no clock cell, SS
     - 9.5 / 133.3
     - 30.9 / 155.3
     - 47.5 / 77.5
     - 68.9 / 99.5
   * - capture, no clock cell, FF
     - 55.6 / 120.6
     - 77.0 / 142.6
     - 85.5 / 86.0
     - 107.0 / 108.0
   * - capture, no line cell, SS
     - 46.6 / 93.0
     - 68.1 / 115.0
     - 65.9 / 58.7
     - 87.4 / 80.7
   * - capture, no line cell, FF
     - 74.5 / 102.4
     - 95.9 / 124.4
     - 94.5 / 76.9
     - 116.0 / 98.9
   * - capture balance, SS, each lane
     - 67.2 to 68.6
     - not bounded
     - 3.5 to 6.2
     - not bounded
   * - lane setup WNS, SS, func / shift (TNS)
     - +39.9 / +85.9 ps (0)
     - +42.7 / +85.9 ps (0)
     - +39.9 / +85.9 ps (0)
     - +42.7 / +85.9 ps (0)
   * - lane hold, FF, func / shift
     - +9.8 / +9.2 ps
     - +9.8 / +9.2 ps
     - +9.8 / +9.2 ps
     - +9.8 / +9.2 ps
   * - top setup WNS, SS, func / shift (TNS)
     - +7.5 / +1,903 ps (0)
     - +29.0 / +1,903 ps (0)
     - +35.1 / +1,930 ps (0)
     - +56.6 / +1,930 ps (0)
   * - top hold, FF, func / shift
     - +6.5 / +6.5 ps
     - +6.5 / +6.5 ps
     - +10.1 / +10.1 ps
     - +10.1 / +10.1 ps
   * - flat setup SS / hold FF (check-flat-timing)
     - +7.7 / +6.4 ps
     - +29.2 / +6.4 ps
     - +34.9 / +9.8 ps
     - +56.4 / +9.8 ps
   * - lane clock pins, core_clk skew SS / FF (limit 10 ps)
     - 6.0 / 6.0 ps
     - same layout
     - 3.2 / 5.2 ps
     - same layout
   * - top flops, LVT / RVT / SLVT
     - 247 / 3,162 / 14
     - same layout
     - 3,423 / 0 / 0
     - same layout
   * - barred cells in the final netlists, lane / top
     - 0 / 6,061
     - same layout
     - 0 / 0
     - same layout
   * - SLVT share, lane / top / die
     - 5.0% / 4.2% / 4.9%
     - same layout
     - 5.0% / 5.0% / 5.0%
     - same layout
   * - placed cells, lane / top
     - 19,247 / 12,923
     - same layout
     - 19,247 / 12,744
     - same layout
   * - cell area, lane / top
     - 3,252.8 / 2,043.7 µm²
     - same layout
     - 3,252.8 / 2,036.3 µm²
     - same layout
   * - power, lane / top
     - 11.248 / 171.6 mW
     - 10.137 / 154.7 mW
     - 11.248 / 171.8 mW
     - 10.137 / 154.9 mW
   * - static IR drop, lane / top
     - 0.35% / 1.68%
     - 0.31% / 1.52%
     - 0.35% / 1.68%
     - 0.31% / 1.52%
   * - wire, lane / top
     - 84,940 / 177,581 µm
     - same layout
     - 84,940 / 179,217 µm
     - same layout
   * - global-route overflow, lane / top
     - 1 / 3 edges, all with free tracks
     - same layout
     - 1 / 6 edges, none short of tracks
     - same layout

Hand-off
--------

``make handoff`` of run 44 wrote the hand-off of both grades from the
release build: GDS, LEF, netlists and SPEF of both levels, timing models by
mode, corner and grade, the plain constraints, the capture tables and the
spare lists, and ``make handoff-check`` and ``make check-models`` (both
grades' merged lane models) passed on it. The integration notes take run
44's clock, capture, IR and model figures.

CI
--

Run 45 ran ``.ci/run`` on a clean clone of ``d22f174`` with an empty HOME,
beside run 44's sign-offs: 12 of 12 steps passed in 20 minutes (11.5
minutes on an idle machine in run 37).

Pictures: ``tsb.png`` and ``tsb_lane.png`` show run 44's layouts.

Not done, not checked
---------------------

* The clock's buffer is ``BUFx5`` SLVT, not the lines' ``BUFx3``: both SLVT,
  so they track over the corners, but not cell for cell.
* The lane clock pins are balanced on the flow's placement estimate at the
  slow corner, not on the routed extraction.
* Crosstalk was not measured again on revision D's top.
* ``make proofs`` and the mutant draws were not run again, since RTL and
  bench are release 2.0's.
* ``make check-models-faults`` was seen failing on run 36's build only.
* ``tests/cases/checks/line_detour.tcl`` and ``lane_clock_late.tcl`` are
  used by no make target.
* The layouts of release 2.0 and earlier keep their barred cells.
