Release 1.5: link phases in the bench, the top of release 1.4, mutant proofs
============================================================================

Release 1.5 keeps the layouts and the RTL of release 1.4. It corrects the
testbench, which drove all four links in phase with ``core_clk``, signs off
the top of release 1.4 with a frozen check that can judge it, and proves or
catches the mutants that earlier releases only argued to be equivalent.

Run 23 tried the top's new frozen check on a copy of run 20's build. Run 24
drew the mutants with seeds 2 to 6 again, and run 25 was a ``make signoff``
that was stopped after the lanes (below). Run 26 is ``make signoff`` of the
release commit, ``544aefe``, from a clean clone with
``SIGNOFF_RECORD=--record``. Run 27 timed CI on an unloaded machine.

Link phases in the bench
------------------------

``links_phases`` set each link's offset, but the link clocks read it once,
when the clocks started at time 0, before any run had set it. Every run
therefore drove all four links in phase with ``core_clk``, and only the
``phase`` run's stretches and the elastic drifts moved them. We measured it:
on the old bench each link's third rising edge came 0 ps after a rising
edge of ``core_clk`` in every run. The crossings, the alignment and the
deskew were tested at one phase only.

A phase change now lengthens one low phase of the link's clock, so the edges
only move later and no pulse is shorter than half a period. After every
change the bench measures the next rising edge of each link against the next
rising edge of ``core_clk`` and fails on any offset other than the one it
set, and on a high pulse or a following period of the wrong length. Each
run closes with the phases it measured, for example ``link phases: 37 222
444 677 ps at the last of 4 edge checks``. The old clock generator, put back
by ``tests/cases/bench/link_phase_taken_at_start.patch``, fails every run at
its first check::

    ERROR cycle 0: link 0 rises 0 ps after core_clk, the bench set 37 ps

The applied phases showed no design fault. They showed one bench error and
one weak check.

* The ``elastic`` run's quiet check, which requires both flags clear early
  in each drift, read its last lane after about 1.6 entries of drift, past
  ``UNDERFLOW`` on lanes 2 and 3 (500 and 700 ps). The specification allows
  the flag from 0.9 entries in the patched tree and "about 2" in revision
  B's, and release 1.4 measured 0.96 to 2.03 entries over all phases. The
  check now starts after a quarter of an entry.
* The top's control mutant 98 (``tsb_lane.v`` line 93, lane 2's
  ``rst_elastic`` stuck at 0) survived at head. The old bench had caught it
  only because it counted a drift's trims before the clock took them, which
  put the marks' expectation off. Head's ``elastic`` run now carries release
  1.4's comparison of ``UNDERFLOW`` after a core reset with ``UNDERFLOW``
  after a link restart, without the flag ranges that only the patched
  specification gives, and catches the mutant (``lane 2 from 432 ps:
  UNDERFLOW after 0.580 entries of drift from a core reset, 1.579 from a
  link restart``).

With four phases the twelve runs first took 1.4 to 2.1 times as long, since
the links' edges and data changes multiplied the time steps of a cycle. Each
link is now one process whose data lines change at another clock's edge,
the model fills each word once and looks up each skew once a UI, and the
configuration history folds old writes into its base value. These leave
every run's log as it was, line for line. The ``timestamp`` run's holdoff of
100,000 words became 65,701, still above 16 bits; the holdoffs of 65,535 to
65,537 words in the other runs already count through every bit. No check,
phase or run was dropped. ``tb/README.rst`` ("Run lengths and times") gives
each run's cycles and seconds.

=============================  ==============  ==============
Bench, the sign-off's check    Release 1.4     Release 1.5
=============================  ==============  ==============
Head, cycles of all runs       523,333         489,433
Head, top / lane (CPU s)       21.5 / 25.5     19.5 / 20.0
Patched tree, cycles           551,628         516,878
Patched tree, top / lane       29.7 / 31.3     22.4 / 20.3
=============================  ==============  ==============

The seconds come from the sign-off runs of each release, which shared the
machine: run 20 for release 1.4's head, run 22 for its patched tree, and
run 26's first four runs, two side by side, for release 1.5. Measured side
by side at a load average of about 7, the head's twelve runs took 14.8 s at
the top and 15.1 s at the lane before the change and 17.1 s at both after
it, before the ``elastic`` run took in the core-reset comparison. Run 26's runs with the release bars read 21.8 to 29.1 s, all under the sign-off's 40 s.

The top of release 1.4
----------------------

The frozen check of ``tsb_eco`` took revision B's final DEF of the top as its
start, and stopped with "frozen.start is the final layout itself", because
the top is meant to be unchanged. The configuration asked a question that
the check is not for. It now starts from revision B's final netlist of the
top (``build/tsb/final/6_final.v``) and keeps ``ports``, ``netlist``,
``clock_tree`` and ``logic``. With that start the check gives
``cells_added``, ``cells_removed`` and ``cells_resized``, and goals of 0 stand
on all three. ``make check-top-frozen`` still compares the two DEFs byte for
byte for placement, wires, pins and outline, and ``make signoff`` fails where
it fails. The ``tool:`` row has left ``signoff/pending``, which is now empty.

Run 23 signed off ``tsb_eco`` with the release bars on a scratch copy of run
20's build, with the new configuration and release 1.4's bench::

    PASS  frozen       4 of 4 items passed, 63 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS tsb_eco: 31 passed; not applicable: antenna, rebuilt, faults

Mutant proofs
-------------

``make proofs`` (``scripts/proofs/``) checks each argued survivor with a
sequential equivalence proof in SBY: both copies of the smallest module that
holds the mutant get the same inputs from one arbitrary power-up state, the
reset is held for 31 cycles (the pin's 32-cycle minimum after its
synchronizer), and every output is compared in every cycle after the first
release. Where an argument is about an output that counts only with its
valid, a second proof compares it under that valid. PDR and k-induction run
side by side, and an undecided proof gets the depth of a bounded check.
``tb/proofs.rst`` gives the method, the clock models, the table and each
counterexample. The mutant copies are keyed on their statements, not on line
numbers, and every proof fails on a visible mutant of its module
(``tests/cases/proofs/bad.toml``, 15 of 15 counterexamples).

=====================================  ======================================
Result                                 Survivors
=====================================  ======================================
Proved                                 top mutant 6 (with the lane's register
                                       bus, proved to read only with
                                       ``cfg_valid``); lane seed 3 mutants 7,
                                       18, 93, 105; seed 4 mutant 30; seed 5
                                       mutant 91; top seed 2 mutant 5; seed 4
                                       mutants 2 and 107
Undecided, still argued                lane seed 4 mutant 104 and seed 6
                                       mutant 107 (59 cycles); seed 5 mutant
                                       100 (44); top seed 6 mutant 18 (199),
                                       mutant 19 (53)
Counterexample, the argument fails     top seed 2 mutant 109
=====================================  ======================================

The unqualified runs show where the arguments were loose. The command
unit's mutant 6 changes ``cfg_wdata`` to the lanes while ``cfg_valid`` is
low, a copy that the old argument missed, and the lanes ignore it there.
Mutants 7 and 91 make a lane's ``sample_valid`` fall one cycle late in a
core reset, which the top never sees and the specification does not time.

Mutant 109 (the write pointer's Gray copy steps on in link reset) refutes
its argument. After a core reset, a link reset that falls at the link edge
that wrote the first entry, followed by a link edge before the next core
edge, lets the mutant's read side start one entry early: ``word_valid`` and
``running`` of the elastic buffer differ 6 cycles after the release. The
lane holds ``sample_valid`` low through that restart, so at the top only
``STATUS.RUNNING`` differs for a cycle or two. A test needs a link that runs
faster than the core and restarts within a few cycles of a start, and a
count of the words the buffer gives after ``rx_rst_n`` falls, which only the
lane probe can see. It was not written in this release.

One run of ``make proofs`` took 112 minutes, and with the bounded checks
added afterwards a run takes about two and a half hours, so it stays out of
CI. ``make proofs-quick`` runs the six proofs that close within a minute
and their cases in 3 minutes.

Further mutant draws (run 24)
-----------------------------

``make mutant-draws`` ran the sign-off's mutant check with seeds 2 to 6 on
both levels of the patched tree, two draws at a time with 4 threads each, on
a clean clone of ``ca51e6f``. Its patched tree differs from the release
commit's only in the bench notes, so the draws hold for the release. All ten
draws pass both bars. ``runs/mutant_draws.rst``, written by ``make
mutant-draws-table``, lists each draw's score and survivors.

==============  =====================  =====================
Level           Release 1.2's bench    Release 1.5's bench
                (release 1.1's RTL)    (release 1.4's RTL)
==============  =====================  =====================
lane            9 survivors            9 survivors
top             9 survivors            8 survivors
==============  =====================  =====================

Every survivor of run 24 was a survivor of release 1.2's table in
``tb/README.rst`` ("Further mutant draws"), at the same place with the same
change. Some numbers moved within a draw (the lane's seed 3 mutant 105 is
now 106, seed 4 mutant 30 is now 29). The top's seed 4 mutant 23
(``lane_elastic.v`` line 83, ``OVERFLOW`` about one entry early) is now
caught by release 1.4's flag ranges. No new survivor appeared, so no test
was added.

Make signoff (runs 25 and 26)
-----------------------------

Run 25 was ``make signoff`` of ``ca51e6f``. Both lanes passed (``tsb_lane``
27 checks, ``tsb_lane_eco`` 28), and the run was stopped during the tops'
sign-off once head's bench had been found to let mutant 98 through. It is
not part of the release.

Run 26 is ``SIGNOFF_RECORD=--record make signoff`` of ``544aefe`` on a clean
clone in an empty build folder, with 6 threads a sign-off run and two runs
side by side. It took 122 minutes, on a machine shared with the proofs.

* The layout and the ECO rebuilt in 5 minutes, and ``make check-sums`` found
  the final DEF and undated GDS of both levels and of the ECO equal to run
  20's (lane ``95554252d2b6`` and ``9b5a845d95b7``, top ``9e92534fb992`` and
  ``1e544b759ef1``, ECO'd lane ``286fc85ade86`` and ``0efa94801f51``, top
  with the ECO'd lanes ``9e92534fb992`` and ``57ff2d743f80``).
* The ECO chose group 11's ``NOR2x1`` and ``INVx1`` again and touched the
  same six nets. ``make equivalence-eco`` proved the ECO'd lane equal to the
  patched RTL, and ``make check-top-frozen`` found the top's DEF equal to
  revision B's.
* Sign-off, with ``--record``: ``tsb_lane`` PASS (27 checks), ``tsb_lane_eco``
  PASS (28), ``tsb`` PASS (29), ``tsb_eco`` PASS (30).
* With the release bars, each in a folder of its own: ``tsb_lane`` PASS (28,
  the record check among them), ``tsb_lane_eco`` PASS (29), ``tsb`` PASS
  (30), ``tsb_eco`` PASS (31).
* ``tsb_eco``'s frozen check passed 4 of 4 items with ``cells_added``,
  ``cells_removed`` and ``cells_resized`` at 0, and ``tsb_lane_eco``'s gave
  0 cells added, removed, moved and resized and 6 nets rerouted, as in
  release 1.4.
* Mutants: 30 of 30 and 20 of 20 on both lanes, 29 of 30 and 20 of 20 on
  both tops, where mutant 6 survives (see `Mutant proofs`_). Coverage 100%
  of lines and branches on all four. The gate-level runs passed 24 of 24 on
  all four.
* ``make checks-eco``: 15 of 15 project checks passed (``checks-eco.txt``).
  Every timing, clock and layout figure equals run 21's. The latency traces
  count 16,379 triggers and 188,043 words on the final netlists, against
  16,381 and 223,129 with release 1.4's bench, since the ``timestamp`` run is
  shorter and the links run at their phases.
* ``make model-figures-eco`` passed.

The slacks are release 1.4's: lane setup +8.06 ps at SS and hold +1.36 ps at
FF (+1.28 ps for the ECO'd lane), top setup +43.87 ps and hold +5.88 ps,
shift setup +83.97 ps (lane) and +1,917 ps (top). Power moved by the
workload's new phases only, to 10.171 mW a lane and 154.32 mW for the top.
``signoff.csv`` is run 26's record, and the ``signoff-*.txt`` excerpts are
the four runs with the release bars.

CI (run 27)
-----------

``.ci/run`` on a clean clone of ``544aefe`` with an empty ``HOME``, after
run 26 had ended, passed 11 of 11 steps in 14 minutes. Its three groups
(the bench, mutants and coverage of head, the patched tree's, and the flow)
now run side by side, each sign-off run on 5 of the 15 cores. The longest
group, the patched tree's, took 12 minutes. The machine was not quite idle:
a proof run of ``make proofs`` (4 threads) ran beside it, so the time is an
upper bound. Before, the steps ran one after another.

Not done
--------

* The bad input of the edge check was run on head's bench only, not on the
  patched tree's.
* The release 1.0 RTL was not run again with the shorter ``timestamp``
  holdoff. Its 16-bit ``HOLDOFF`` would cut 65,701 words to 165, so the run
  still fails there, but that is arithmetic.
* Head's bench quotes release 1.4's sweep of the flag positions (0.96 to
  2.03 entries for ``UNDERFLOW``), which was not measured again with the
  phases applied.
* The edge check measures each link after a phase change, not during the
  elastic drifts, where only the trims move the edges.
* Five survivors stay argued, since their proofs are undecided (`Mutant
  proofs`_).
* Mutant 109 of the top's seed 2 draw has a counterexample and no test yet.
  The test needs the lane probe, so it would run in ``make check-latency``'s
  build, not in the sign-off's bench.
* ``make proofs`` takes about two and a half hours and is not part of CI,
  and ``make proofs-quick`` was not added to CI either. The full run was
  made once, and the proofs its results changed were run again; the
  committed table's expectations were not all met in one run.
* The mutant 6 argument in the testbench notes ("Mutants") still says that
  no register an output depends on changes; ``tb/proofs.rst`` corrects it
  (``cfg_wdata`` differs while ``cfg_valid`` is low).
