Release 1.2: further mutant draws and DRC draws
===============================================

Release 1.2 keeps the design of release 1.1 and changes its testbench. The
sign-off's mutant check with seeds 2 to 6 left 47 survivors on the bench of
release 1.1. We added checks to the existing runs until every draw passed
its bars, and drew more DRC windows of the ECO'd top and of the lane.
``tb/README.rst`` ("Further mutant draws") tables every survivor and gives
the argument for each one that no port can show.

Run 10 is ``make signoff`` on a clean clone of commit ``d63b2e4``, in an
empty build folder, with ``SIGNOFF_RECORD=--record``. Run 11 repeats the
sign-off's bench, coverage, mutant and gate-level checks at commit
``c7af257``, which adds one check to the ``elastic`` run (below), on the
layouts of run 10. Run 12 is ``make signoff`` as in run 10, on a clean clone
of ``a8deb64``, the release commit. It adds the outcome of a ``TRAIN`` write
that meets a search's result to the specification, and a case for it to the
``search`` run.

Mutant draws
------------

Each draw ran ``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3``
in a folder of its own, on the RTL of release 1.1 (the patched copy for
``tsb_eco``). The "before" draws read the bench of ``1e6056f``, the "after"
draws that of ``d63b2e4`` (five side by side), and the "release" draws that
of ``a8deb64`` (two or three side by side, beside run 12).

========  ====  ==============  ==============  ==============  ==============  ==============  ==============
Level     Seed  Before, all     Before, ctrl.   After, all      After, ctrl.    Release, all    Release, ctrl.
========  ====  ==============  ==============  ==============  ==============  ==============  ==============
tsb_lane  2     30 of 30        20 of 20        30 of 30        20 of 20        30 of 30        20 of 20
tsb_lane  3     25 of 30, FAIL  16 of 20        28 of 30        18 of 20        28 of 30        18 of 20
tsb_lane  4     28 of 30        19 of 20        29 of 30        19 of 20        29 of 30        19 of 20
tsb_lane  5     28 of 30        16 of 20        30 of 30        18 of 20        30 of 30        18 of 20
tsb_lane  6     29 of 30        17 of 20        30 of 30        19 of 20        30 of 30        19 of 20
tsb_eco   2     25 of 30, FAIL  19 of 20        27 of 30        19 of 20        27 of 30        19 of 20
tsb_eco   3     27 of 30        19 of 20        30 of 30        20 of 20        30 of 30        20 of 20
tsb_eco   4     27 of 30        18 of 20        28 of 30        18 of 20        28 of 30        19 of 20
tsb_eco   5     26 of 30        19 of 20        30 of 30        20 of 20        30 of 30        20 of 20
tsb_eco   6     26 of 30        19 of 20        28 of 30        20 of 20        28 of 30        20 of 20
========  ====  ==============  ==============  ==============  ==============  ==============  ==============

A mutant proved equivalent or set aside by the command counts as caught
here, as the command counts it. The bars are 26 of 30 and 14 of 20. Of the
47 survivors, 29 are now caught and 18 remain: 15 change no output at the
ports, 2 need counts of 2\ :sup:`23` and 2\ :sup:`32` cycles, and 1 stays
within the specification's wording of the elastic buffer's flags. The
release draws left the same survivors as the after draws, except the top's
seed 4 mutant 94 (below).

NOLOCK at a TRAIN write
-----------------------

The top's seed 4 mutant 94 (``lane_config.v`` line 245, in lane 1) lets a
search's result write ``NOLOCK`` in the cycle of a ``TRAIN`` write. The
specification said only that ``NOLOCK`` is updated at the end of each
search. It now gives the outcome of a ``TRAIN`` write in the cycle of a
search's result ("Changes while running"): the slips and ``PHASE`` take the
result, ``TRAINED`` is cleared, and ``NOLOCK`` keeps its earlier value until
the new search ends.

The ``search`` run gained a case for it (``tb/README.rst``, "Alignment
cases"). A search with no marks gives up, and a second ``TRAIN`` write
comes at offsets of 1,006 to 1,013 cycles, one lane at a time. The first
offset at which the lane's slip reads 0 is the result's cycle, 1,011 cycles
at RTL. The first version of the case (``a6e4b96``) stopped there, and
reached that cycle only in lane 2, so the rerun of the draw still left
mutant 94 in lane 1::

    note: survivor 94 (control): rtl/lane_config.v:245: u_lane1.u_align.train_start stuck at 0 as the condition of 'trained <= 1'b0;', in the logic of u_lane1.u_config.nolock

``a8deb64`` adds two passes that write all four lanes at once, one cycle
before the result and in its cycle. The next rerun caught mutant 94, 28 of
30 and 19 of 20. ``tests/cases/bench/nolock_taken_at_train_write.patch``
makes the same change in every lane, and fails the run on all four. The
case adds about 10,500 cycles to the ``search`` run, which now lasts 50,768
cycles on the RTL of release 1.0 and is the longest run there.

A regression in the default draw
--------------------------------

Run 10 passed every bar, but the default draw of the top (``tsb`` and
``tsb_eco``) caught 19 of its 20 control mutants, against 20 in release
1.1::

    note: survivor 98 (control): rtl/tsb_lane.v:93: u_lane2.rst_elastic stuck at 0

With this mutant the core reset leaves lane 2's elastic buffer running. The
``elastic`` run of release 1.1 caught it, because its core reset came right
after a drift and lane 2's flags stayed set through it. The new bench trims
every link back to its start phase and clears the flags before that reset,
so the buffer that kept running looked the same as a restarted one. Commit
``c7af257`` adds a drift of all four links, a core reset and the flags and
marks after it to the end of the ``elastic`` run. The mutant then fails the
run on lane 2's ``MARK``, 1.6 cycles off the count from the reset.

Sign-off
--------

=============  ================  ================  ===============  ================  ================
Configuration  Run 10, sign-off  Run 10, release   Run 11           Run 12, sign-off  Run 12, release
=============  ================  ================  ===============  ================  ================
tsb_lane       PASS, 27 passed   PASS, 28 passed   PASS, 4 of 4     PASS, 27 passed   PASS, 28 passed
tsb            PASS, 29 passed   not asked         PASS, 4 of 4     PASS, 29 passed   not asked
tsb_eco        PASS, 30 passed   PASS, 31 passed   PASS, 4 of 4     PASS, 30 passed   PASS, 31 passed
=============  ================  ================  ===============  ================  ================

"Release" is the sign-off with ``--release``. All 14 project checks passed
on the ECO'd top in runs 10 and 12. The latency check of run 12 traces 9,554
triggers and 204,986 words on the RTL (194,610 in run 10 and 165,516 in
release 1.1), since the runs are longer, with every latency as before: 4
cycles to ``trig_out``, 1,028 to ``smp_data``. Every other project check
printed the same figures in runs 10 and 12. ``runs/signoff.csv`` was written
by the ``--record`` of runs 10 and 12 and came out the same as run 9's, since
no recorded figure moved. Run 12 took 84 minutes on 8 threads.

=================================  ===============  ===============  ===============  ===============
Figure                             Release 1.1      Run 10           Run 11           Run 12
=================================  ===============  ===============  ===============  ===============
Coverage, lines / branches, lane   99.6% / 99.5%    100% / 100%      100% / 100%      100% / 100%
Coverage, lines / branches, top    99.8% / 99.7%    100% / 100%      100% / 100%      100% / 100%
Default draw, lane                 30/30, 20/20     30/30, 20/20     30/30, 20/20     30/30, 20/20
Default draw, tsb and tsb_eco      29/30, 20/20     29/30, 19/20     29/30, 20/20     29/30, 20/20
RTL simulation, all runs, lane     3.8 s            6.9 s            7.7 s            7.2 s
RTL simulation, all runs, tsb_eco  11.0 s           14.7 s           19.9 s           15.0 s
Longest run, release 1.0 RTL       37,300 cycles    43,946 cycles    43,946 cycles    50,768 cycles
=================================  ===============  ===============  ===============  ===============

The one survivor of the default draw's 30 at the top is mutant 6, which
``tb/README.rst`` shows no output can see. Run 11 ran the three levels side
by side with 4, 4 and 6 cores on a loaded machine, so its simulation times
are longer than run 10's for the same runs and the one added check (the
``elastic`` run grew by about 900 cycles).

Run 11 ran, at commit ``c7af257``::

    signoff run signoff/LEVEL.toml --only bench,coverage,mutants,gatesim -j N --out build/run11/LEVEL

with the layouts and netlists of run 10 in ``build/``.

The layouts are those of release 1.1
------------------------------------

No input of the layout changed after ``96c61f7``::

    git diff --stat 96c61f7 a8deb64 -- rtl macros constraints flow tools designs model

prints nothing, and neither does the same command for ``d63b2e4``. The ECO's patch changed only in the line numbers and context
of its bench hunks, and its RTL and model hunks are the same line for line,
so ``make eco-tree`` gives the same patched RTL. ``make layout-sums``
(``scripts/reports/layout_sums.py``) gave the same checksums in runs 10 and
12 as in a build of ``96c61f7`` (run 9). The GDS writer stamps the time into each
library and structure header, so the GDS is also summed with those dates set
to zero.

=========  ====  ==================  ==================  ==================
Level      File  Run 9 (96c61f7)     Run 10 (d63b2e4)    Run 12 (a8deb64)
=========  ====  ==================  ==================  ==================
tsb_lane   DEF   ``d3414718afac``    ``d3414718afac``    ``d3414718afac``
tsb_lane   GDS   ``3ff3053b6f6c``    ``3ff3053b6f6c``    ``3ff3053b6f6c``
tsb        DEF   ``0831943803b3``    ``0831943803b3``    ``0831943803b3``
tsb        GDS   ``06af52bfb586``    ``06af52bfb586``    ``06af52bfb586``
tsb_eco    DEF   ``4e66c240162d``    ``4e66c240162d``    ``4e66c240162d``
tsb_eco    GDS   ``5ae9ac0a876a``    ``5ae9ac0a876a``    ``5ae9ac0a876a``
=========  ====  ==================  ==================  ==================

The GDS sums are those without the dates. With the dates the files differ,
as they did between runs 8 and 9.

DRC draws
---------

``drc_draws.rst`` ("The ECO'd top and the lane again") records eleven more
draws of the ECO'd top (seeds 21 to 31) and ten of the lane, on the build of
run 9, all with no marker outside the stock rules. The top's samples now
cover 295 of its 450 windows and all 42 windows that hold the ECO's cells
(window 9/9 by seeds 29 and 31), and the lane's last unchecked window (0/8)
was checked.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``b240bab`` with an empty ``HOME`` passed
its 10 steps in 10 min 49 s (10 min 36 s at ``6501c50`` and 11 min 21 s at
``d17e68f``), within the 20-minute aim. ``b240bab`` holds the bench of the
release and this record up to this section.

What was not checked
--------------------

- 155 of the ECO'd top's 450 windows were in no DRC draw. None of them
  holds a cell of the ECO.
- The survivors of the further draws that change no output are argued in
  ``tb/README.rst``, not proved. The command itself proved the others that
  it lists as equivalent.
