DRC draws
=========

The sign-off command runs the flow's KLayout deck on a sample of each die's
DRC windows: 36 of the lane's 63 and 90 of the top's 450. Its ``--seed``
option draws another sample of the same layout. We drew five more samples of
the lane of run 4 (commit 06073b2), to see whether a window outside the
release sample breaks a rule that stock blocks do not. Every draw read the
same GDS (sha256 ``d691186a55fb...``), the one that sign-off judged in run 4.
The lane's layout did not change after run 4 (its DEF is byte for byte the
same in runs 5 to 7), so these draws hold for the release. The top was drawn
three more times on its closing layout, that of run 6, whose DEF is the
release's too.

No draw found a marker outside the rules that stock blocks break too, and 62
of the lane's 63 windows have now been checked at least once.

How the draws were made
-----------------------

Each draw is a sign-off run of the drc group alone, with four cores, one at a
time, in a folder of its own::

    make -f scripts/reports/reports.mk drc-draws LEVEL=tsb_lane SEEDS="11 12 13" DRAWS_DIR=build/analysis/drc-draws
    make -f scripts/reports/reports.mk drc-draws LEVEL=tsb_lane SEEDS="14 15" DRAWS_DIR=build/analysis/drc-draws
    make -f scripts/reports/reports.mk drc-draws-table LEVEL=tsb_lane SEEDS="11 12 13 14 15" DRAWS_DIR=build/analysis/drc-draws

For seed N the first two run
``signoff run signoff/tsb_lane.toml --only drc --seed N -j 4 --out build/analysis/drc-draws/tsb_lane-seedN -v``.
The table script, ``scripts/reports/drc_draws.py``, reads each draw's
``report.json`` and ``drc/violations.txt`` and the release run's draw in
``build/signoff/tsb_lane``. It finds each window again from its cut-out GDS
and takes the stock and other marker counts from the report. It fails when a
draw's report fails a rule that stock blocks do not break, and lists that
rule's markers with their places and windows. It was seen to fail once, on
a draw whose report had rule M4.S.4 rewritten as broken
(``make -f scripts/reports/reports.mk drc-draws-faults
DRAWS_DIR=build/analysis/drc-draws``, with the case
``tests/cases/reports/drc_other_rule.py``)::

    caught  other rule: seed default: M4.S.4 at (45.080, 58.578) to (45.080, 58.584) um, window 4/6

With ``LEVEL=tsb`` the same targets draw the top once its layout is final.

The die is cut into 7 x 9 windows of 9.319 x 9.420 um, and each window is
checked with a margin of about 0.6 um. A window is named column/row from the
south-west corner.

Draws
-----

=======  =======  ======  =============  =============  ====  ========
Seed     Windows  Time    Stock markers  Other markers  drc   Rules hit
=======  =======  ======  =============  =============  ====  ========
default  36       383 s   12,837         0              pass  9
11       36       278 s   12,409         0              pass  9
12       36       281 s   11,821         0              pass  8
13       36       328 s   12,391         0              pass  9
14       36       313 s   11,303         0              pass  8
15       36       307 s   11,651         0              pass  8
=======  =======  ======  =============  =============  ====  ========

The default draw is the release run's, which ran with eight cores. Windows
overlap by their margins, so a marker near a window edge can count in two
windows of the same draw.

Number of draws that checked each window, north at the top::

       0  1  2  3  4  5  6
    8  0  5  4  6  6  4  2
    7  1  3  6  5  4  5  4
    6  3  4  1  2  4  3  2
    5  2  4  3  5  2  4  5
    4  2  5  2  3  3  4  2
    3  5  3  5  4  3  4  4
    2  4  5  3  5  1  4  2
    1  4  5  5  3  5  3  1
    0  2  2  4  3  1  4  2

Window 0/8, the north-west corner, was in no draw.

Windows of each draw:

- default: 0/0, 0/2, 0/3, 0/4, 0/6, 1/1, 1/4, 1/5, 1/6, 1/8, 2/1, 2/3, 2/7,
  3/0, 3/3, 3/4, 3/5, 3/7, 3/8, 4/1, 4/3, 4/4, 4/5, 4/6, 4/7, 4/8, 5/0, 5/1,
  5/2, 5/4, 5/5, 5/7, 5/8, 6/3, 6/4, 6/5
- 11: 0/1, 0/2, 0/3, 0/6, 1/0, 1/1, 1/2, 1/4, 1/5, 1/7, 1/8, 2/0, 2/3, 2/5,
  2/7, 2/8, 3/1, 3/2, 3/3, 3/5, 3/8, 4/1, 4/3, 4/6, 4/8, 5/0, 5/1, 5/2, 5/3,
  5/5, 5/6, 5/7, 6/2, 6/3, 6/5, 6/7
- 12: 0/1, 0/2, 0/7, 1/2, 1/3, 1/4, 1/5, 1/6, 1/7, 1/8, 2/0, 2/1, 2/2, 2/7,
  3/0, 3/2, 3/4, 3/6, 3/7, 3/8, 4/0, 4/4, 4/6, 4/7, 4/8, 5/2, 5/3, 5/5, 5/6,
  5/7, 6/0, 6/2, 6/3, 6/5, 6/7, 6/8
- 13: 0/3, 0/5, 1/0, 1/1, 1/2, 1/3, 1/4, 1/6, 2/0, 2/1, 2/3, 2/5, 2/7, 2/8,
  3/0, 3/1, 3/2, 3/3, 3/5, 3/6, 3/7, 3/8, 4/1, 4/4, 4/6, 4/8, 5/0, 5/2, 5/3,
  5/4, 5/5, 5/8, 6/3, 6/4, 6/6, 6/7
- 14: 0/0, 0/1, 0/2, 0/3, 0/4, 0/6, 1/1, 1/2, 1/6, 1/7, 1/8, 2/1, 2/2, 2/3,
  2/4, 2/6, 2/7, 2/8, 3/2, 3/3, 3/5, 3/7, 3/8, 4/1, 4/3, 4/7, 4/8, 5/0, 5/1,
  5/4, 5/6, 5/7, 5/8, 6/0, 6/5, 6/7
- 15: 0/1, 0/3, 0/5, 1/1, 1/2, 1/3, 1/4, 1/5, 1/8, 2/0, 2/1, 2/2, 2/3, 2/4,
  2/5, 2/7, 2/8, 3/1, 3/2, 3/4, 3/5, 3/7, 3/8, 4/1, 4/2, 4/5, 4/7, 4/8, 5/3,
  5/4, 5/7, 5/8, 6/1, 6/5, 6/6, 6/8

Markers by rule
---------------

Every marker lies in a rule that stock blocks break too.

=============  =======  =====  =====  =====  =====  =====
Rule           default  11     12     13     14     15
=============  =======  =====  =====  =====  =====  =====
LIG.LISD.S.7   20       60     0      60     80     60
LIG.S.4-5      2,833    2,763  2,497  2,774  2,275  2,455
M1.S.2         2,894    2,840  2,548  2,818  2,320  2,513
M4.S.3         11       9      7      7      6      8
M4.S.4         1        1      1      1      0      0
M4.S.5         386      336    350    370    308    354
V0.S.1         42       29     8      44     52     40
V2.M3.AUX.2    2,189    2,107  2,131  2,084  2,065  2,056
V4.M5.AUX.2    4,461    4,264  4,279  4,233  4,197  4,165
=============  =======  =====  =====  =====  =====  =====

The single M4.S.4 marker lies at (45.080, 58.578) um in window 4/6, and every
draw that holds that window finds it.

An extra draw
-------------

A sixth draw, seed 99, ran when an earlier form of the target was tried with
``make -n``, which runs a recipe that calls make again. Its folder is
``build/analysis/y/tsb_lane-seed99``. It checked 36 windows with 12,842 stock
markers and no other marker, in 374 s. All of its windows are among the 62
above, so 0/8 is still unchecked. The target no longer calls make, and
``make -n`` now only prints the draws.

The top
-------

We drew the top of run 6 with seeds 21, 22 and 23, five cores each, one after
another (``make drc-draws LEVEL=tsb SEEDS="21 22 23" DRAWS_CORES=5``). Every
draw passed with 32,259 to 32,882 stock markers and no other marker. With the
sign-off's own draw the four samples covered 185 of the top's 450 windows.
``drc_draws_tsb.rst``, written by the table script, lists the windows of each
draw and how often each window was checked. The windows that no draw reached
lie mostly in the lane rows and over the SRAMs, where the top itself draws
little beyond its straps.

=======  =======  =============  =============  ====
Seed     Windows  Stock markers  Other markers  drc
=======  =======  =============  =============  ====
default  90       32,625         0              pass
21       90       32,882         0              pass
22       90       32,320         0              pass
23       90       32,259         0              pass
=======  =======  =============  =============  ====

The table script first failed on the top: a window over an SRAM has no V1 or
V2 vias, which it placed windows by. It now places them by the vias of V1 to
V6.

The ECO'd top and the lane again
--------------------------------

Release 1.1 changed the top's layout by an ECO, and its first sign-off had
only the command's own draw of 90 windows. We drew the ECO'd top of run 9
(commit 96c61f7) seven more times, with seeds 21 to 27 and four cores each,
one after another, and the lane of the same build ten more times, with seeds
16 to 19 and 31 to 36 and three cores each::

    make drc-draws LEVEL=tsb_eco SEEDS="21 22 23 24" DRAWS_DIR=build/analysis/drc-draws DRAWS_CORES=4
    make drc-draws LEVEL=tsb_lane SEEDS="16 17 18 19" DRAWS_DIR=build/analysis/drc-draws DRAWS_CORES=3

Seeds 25 to 27 of the top and 31 to 36 of the lane ran the same command
(``signoff run ... --only drc --seed N``) until the windows below were
reached. ``make eco-cells`` lists the 635 cells that the ECO added, with
their places, and ``DRAWS_CELLS`` gives that list to the table script, which
then says which windows hold them and which of those were checked.
``drc_draws_tsb_eco.rst`` and ``drc_draws_tsb_lane.rst`` are the tables.

* Every draw passed, with no marker outside the rules that stock blocks
  break too (32,686 to 35,104 stock markers at the top).
* The top's eight samples checked 252 of its 450 windows, against 185 on the
  1.0 top.
* The 635 added cells lie in 42 windows, and 41 of them were checked. The
  sign-off's own draw already held 32. Window 9/9, with 3 of the cells, was
  in none of the eight samples.
* The lane's window 0/8, the one that no earlier draw had reached, was
  checked by seed 32. The eleven samples of this build checked 62 of the 63
  windows, all but 0/7, which the draws of run 4 checked. The lane's DEF is
  the same in every build since run 4, so every window of its layout has now
  been checked at least once.

Four more draws of the same ECO'd top, with seeds 28 to 31, went after the
one window with ECO cells that no draw had reached::

    make drc-draws LEVEL=tsb_eco SEEDS="28 29 30 31" DRAWS_DIR=build/analysis/drc-draws DRAWS_CORES=4 DRAWS_CELLS=build/tsb_eco/patch/eco_cells.txt

* All four passed, with no marker outside the stock rules (31,862 to 34,258
  stock markers).
* Seeds 29 and 31 checked window 9/9, so all 42 windows that hold the ECO's
  cells have now been checked.
* The twelve samples of the ECO'd top checked 295 of its 450 windows.

Release 1.2 keeps both layouts (``runs/09-tests.rst`` compares their
checksums), so these draws hold for it too.

The lane of release 1.4
-----------------------

Release 1.4 changes revision B's routed lane by a metal-only ECO. The spare
NOR2 and inverter of group 11 (``spare_11_nor`` and ``spare_11_inv``) are
rewired, and six nets are routed again: ``_06837_``, ``_06838_``,
``_16849_``, ``eco_select``, ``eco_select_n`` and ``spare_11_low``. The
sign-off run of ``signoff/tsb_lane_eco.toml`` checked its own draw of 36 of
the lane's 63 windows, and that draw held only one of the three windows that
the change touches. We drew the ECO'd lane twice more, with seeds 11 and 12,
four cores each, one after another, and stopped once every window of the
change had been checked. Every draw read the same GDS (sha256
``ca1e7984615d...``), the one that the sign-off run judged.

``make eco-points`` lists the change from the start and the ECO'd DEF
alone. It gives each spare whose pins changed at its placed origin, and every
wire end and via of each net whose routing differs, as it was before and as
it is after. Its script, ``scripts/reports/eco_points.py``, stops with "no
change" on two equal DEF files and refuses a DEF without nets, as
``make eco-points-faults`` shows::

    caught  eco_points: no change between build/tsb_lane/final/tsb_lane.def and build/tsb_lane/final/tsb_lane.def
    caught  eco_points: tests/cases/reports/eco_no_nets.def has no NETS section

The list has 85 points: the two spares and 83 points of the six nets. It
went to the table script as ``DRAWS_CELLS``::

    make -f scripts/reports/reports.mk eco-points
    make -f scripts/reports/reports.mk drc-draws LEVEL=tsb_lane_eco SEEDS=11 DRAWS_DIR=build/analysis/drc-draws DRAWS_CELLS=build/tsb_lane_eco/patch/eco_points.txt
    make -f scripts/reports/reports.mk drc-draws LEVEL=tsb_lane_eco SEEDS=12 DRAWS_DIR=build/analysis/drc-draws DRAWS_CELLS=build/tsb_lane_eco/patch/eco_points.txt
    make -f scripts/reports/reports.mk drc-draws-table LEVEL=tsb_lane_eco SEEDS="11 12" DRAWS_DIR=build/analysis/drc-draws DRAWS_CELLS=build/tsb_lane_eco/patch/eco_points.txt

The change lies in three windows, and each was checked at least once:

======  ======  ============================  ===============
Window  Points  Nets and cells                Checked by
======  ======  ============================  ===============
1/3     75      both spares and all six nets  seed 12
1/4     6       ``_16849_``                   seeds 11 and 12
2/3     4       ``_06837_``                   default draw
======  ======  ============================  ===============

Every point also lies within the vias of a checked window's cut-out GDS. An
XOR of the two GDS files in KLayout agrees with the list. The layouts differ
on M2 to M4 and V1 to V3 alone, and only in these three windows, so M1 is
the same as in revision B.

=======  =======  ======  =============  =============  ====  =========
Seed     Windows  Time    Stock markers  Other markers  drc   Rules hit
=======  =======  ======  =============  =============  ====  =========
default  36       861 s   12,970         0              pass  9
11       36       358 s   12,665         0              pass  10
12       36       483 s   12,214         0              pass  9
=======  =======  ======  =============  =============  ====  =========

The default draw is that of the sign-off run, in ``build/signoff/tsb_lane_eco``.

* No draw found a marker outside the rules that stock blocks break too.
* Seed 11 found 11 markers of GATE.S.1, a stock rule that the lane's draws
  above never hit. They lie at x = 24.013 um, between y = 83.41 and 83.68 um,
  in window 2/8, far from the change.
* Within 0.1 um of the changed shapes the draws found only stock markers, of
  LIG, M1 and V0 spacing and of the V2 and V4 AUX rules.
* The three draws checked 57 of the 63 windows.

``drc_draws_tsb_lane_eco.rst``, written by the table script, lists the
windows of each draw, how often each window was checked and the markers by
rule.

What is left open
-----------------

- 155 of the ECO'd top's 450 windows have not been checked in any draw,
  mostly in the lane rows and over the SRAMs. None of them holds a cell of
  the ECO.
- Six of the ECO'd lane's 63 windows (0/4, 0/5, 2/6, 4/2, 6/1 and 6/6) were
  in none of its three draws. None of them holds the change.
