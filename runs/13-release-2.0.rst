Release 2.0: revision C, the 1,250 MHz grade
============================================

Revision C is a new layout of both levels of the release 1.4 function,
closed at 800 ps and signed off at both speed grades from the same layouts:
``tsb_lane_1250`` and ``tsb_1250`` at 800.0 ps, ``tsb_lane`` and ``tsb`` at
888.9 ps. The ports, pins, macros, outline and lane segments are those of
release 1.4. The plan is the section "Revision C" of the *Ayagoz-TSB plan*.

Run 28 ran CI on the fold of the release 1.4 change. Run 29 timed revision B
at 800 ps by path class. Runs 30 to 34 were the trial layouts and sign-offs
of revision C, and run 35 drew the mutants with seeds 2 to 6. Run 36 is
``make signoff`` of the release commit from a clean clone with
``SIGNOFF_RECORD=--record``, and run 37 timed CI.

The fold
--------

``eco/train_drop.patch`` was applied to ``rtl/``, ``model/``, ``tb/``,
``tb/README.rst`` and the specification, so head is the release 1.4
function, and the testbench and model equal the specification's locked
files (``signoff lock``: 16 of 16 files). The ECO stage, its two
configurations and its make targets left head. CI on a clean clone of the
fold (run 28) passed 8 of 8 steps in 15 minutes.

Revision B at 800 ps
--------------------

Run 29 timed run 26's routed lane and top flat with the constraints of the
fast grade and the flow's extraction (``make timing-classes``, table in
``revb_800_classes.rst``). Setup failed on 333 endpoints, all of them flop to
flop: 288 in the lanes' correction (the gain multiply's partial sums, -67.0
ps), 28 in the alignment's error counters (-54.6 ps), 16 in the
configuration's slips and ``NOLOCK`` (-49.5 ps) and one in the top's
interpolation (-6.7 ps). No port, capture or boundary path failed, and hold
at FF stayed at +6.4 ps or more. Every failing class had been mapped for
888.9 ps, so the first step was to synthesize at 800 ps, which the flow's
constraints now give, and no RTL was changed.

Trial layouts
-------------

* Run 30: the lane with synthesis at 800 ps and hold margins of 10 and 7 ps.
  The flow ended at +13.7 ps of setup and +9.2 ps of hold, and sign-off at
  800 ps passed every check but the record, which had no row for the new
  configuration yet: setup +33.6 ps, FF hold +8.7 ps, 3,246.0 µm², 84,647 µm,
  11.251 mW.
* Run 31: the top on run 30's lane, +20.6 ps of setup and +7.8 ps of hold in
  the flow, +41.2 and +7.8 ps flat.
* Run 32: both levels again with the lane's hold credit and the balanced
  chains. The lane's core chains came to 1,005 to 1,041 flops against a mean
  of 1,023 (816 to 1,141 with the chains of revision B's rule). The lane's
  sign-offs at both grades were stopped once they failed hold in shift
  mode by 8.8 ps at FF on the configuration bus: the credit had been given
  to the functional constraints only, and the flow had dropped those hold
  buffers. The credit now serves both modes (``constraints/lane_credit.sdc``).
* Run 33: the lane's sign-offs at both grades on the same layout passed all
  but two checks: ``sdc``, since the configurations still held the bus's
  ``-min`` to 0 (fixed, and ``tsb_lane`` with ``--only sdc`` then passed 23
  of 23), and
  ``record``, whose rows were revision B's.
* Run 34: the tops' sign-offs at both grades passed all but ``levels``
  (the lane's run 33 said FAIL) and ``record``. The top at 800 ps counted
  each lane with its 1.125 GHz power, since ``levels`` finds a block's report
  by its name. Each top configuration now names the lane's report of its
  own grade.

Mutant draws
------------

Run 35 drew the mutants with seeds 2 to 6 on both levels at 800 ps
(``make mutant-draws``, ``mutant_draws.rst``). Every draw passed both bars
with the same scores as run 24, and the 17 survivors are run 24's, with the
same files, lines and changes. None is new. The top's seed 2 mutant 109 now
has its test (``make check-restart``), which fails on the mutant in 3 of 112
one-entry restarts. The first start of the draws was stopped after about 15
minutes by a stop of two sign-off runs here that named them by a pattern
rather than by process id. The draws were run again whole, and the table is
that run's.

Release run
-----------

Run 36 is ``SIGNOFF_RECORD=--record make signoff`` of ``6ddc293`` from a
clean clone. Its layouts have the DEF and undated GDS checksums of the
trial build (run 32's layouts, ``d2b9db04619b`` and ``9e33af2b9873``), and
``layout_sums.txt`` is now run 36's. All four configurations gave SIGNOFF
PASS, and again with the release bars:

::

    tsb_lane_1250   SIGNOFF PASS, 27 checks; with the release bars 28
    tsb_lane        SIGNOFF PASS, 27 checks; with the release bars 28
    tsb_1250        SIGNOFF PASS, 29 checks; with the release bars 30
    tsb             SIGNOFF PASS, 29 checks; with the release bars 30

The hand-off (both grades) and the project checks followed on the same
build: 16 of 16 at 800 ps (``make checks``) and 5 of 5 at 888.9 ps (``make
checks-1125``: flat timing, capture table, lane inputs, shift timing and
clock slew), in 121 minutes for the whole run (``checks.txt``). Flat timing
gave +7.7 ps of setup at 800 ps and +29.2 ps at 888.9 ps, both on a link
capture at the top's pins, and +6.4 ps of hold at FF in both modes, against
the goal of +5 ps. The lanes' core-side inputs see the top's data 48.7 ps
after the mean ``core_clk`` arrival at the earliest, against the 20 ps
credit. The capture window slack is at least 32.7 ps at 800 ps and 54.2 ps
at 888.9 ps (``capture_table.rst`` and ``capture_table_1125.rst``). The
core_clk insertion is 286.0 ps and its skew 37.4 ps at SS. The lane's
``core_clk`` chains hold 1,007 to 1,038 flops against a mean of 1,023 and
the top's 835 to 865 against 846.8. Trigger out stays 4 cycles after the
lane's output register and ``smp_data`` 1,028 cycles on RTL, synthesis and
final netlists. The draws' RTL is unchanged, so run 35's table stands.

Before and after
----------------

Revision B is run 26 at 888.9 ps, and at 800 ps run 29's flat timing with
the flow's extraction. Revision C is run 36's sign-off at both grades, and
its flat timing with the flow's extraction in ``revc_800_classes.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B, 888.9 ps
     - Revision B, 800 ps
     - Revision C, 800 ps
     - Revision C, 888.9 ps
   * - lane setup WNS, SS, func (TNS)
     - +8.1 ps (0)
     - flat: -67.0 ps (-7,398.8 ps over 333 endpoints)
     - +39.9 ps (0)
     - +42.7 ps (0)
   * - top setup WNS, SS, func (TNS)
     - +43.9 ps (0)
     - flat: see above
     - +7.5 ps (0)
     - +29.0 ps (0)
   * - lane hold, FF, func / shift
     - +1.4 / +1.4 ps
     - flat: +6.4 ps
     - +9.8 / +9.2 ps
     - +9.8 / +9.2 ps
   * - top hold, FF, func / shift
     - +5.9 / +5.9 ps
     -
     - +6.5 / +6.5 ps
     - +6.5 / +6.5 ps
   * - flat setup SS / hold FF (check-flat-timing)
     - +26.9 / +4.1 ps
     - -67.0 / +6.4 ps
     - +7.7 / +6.4 ps
     - +29.2 / +6.4 ps
   * - SLVT share, lane / top / die
     - 1.2% / 2.1% / 1.3%
     -
     - 5.0% / 4.2% / 4.9%
     - same layout
   * - placed cells, lane / top
     - 18,996 / 12,750
     -
     - 19,247 / 12,923
     - same layout
   * - cell area, lane / top
     - 3,239.6 / 2,021.8 µm²
     -
     - 3,252.8 / 2,043.7 µm²
     - same layout
   * - power, lane / top
     - 10.171 / 154.3 mW
     -
     - 11.248 / 171.6 mW
     - 10.137 / 154.7 mW
   * - static IR drop, lane / top
     - 0.29% / 1.52%
     -
     - 0.35% / 1.68%
     - 0.31% / 1.52%
   * - wire, lane / top
     - 82,910 / 173,573 µm
     -
     - 84,940 / 177,581 µm
     - same layout
   * - global-route overflow, lane / top
     - 3 / 2 edges
     -
     - 1 / 3 edges, all with free tracks
     - same layout
   * - core_clk chains of the lane
     - 826 to 1,148 flops
     -
     - 1,007 to 1,038 flops (mean 1,023)
     - same layout

By class, the four failing classes of revision B at 800 ps (lane correction
-67.0 ps, alignment -54.6 ps, configuration -49.5 ps, top interpolation
-6.7 ps) all have 25 ps or more of setup slack in revision C. The only class
under 25 ps is the link capture at the top's pins, +6.8 ps in the flow's
extraction and +7.5 ps at sign-off, where the capture delays hold the 25 ps
target already (``check-capture``: at least 32.7 ps of window slack).
Revision B's capture was +22.2 ps at 800 ps. Hold at FF is +8.7 ps or more in
every class.

The top's static IR drop read 1.68% at 800 ps both in run 34, where each lane
counted at 10.14 mW, and in run 36, at 11.25 mW. The figure is the sign-off's.

Pictures: ``tsb.png`` and ``tsb_lane.png`` show the layouts of run 36 (drawn
from the trial build, whose DEF have the same checksums).

CI
--

Run 37 ran ``.ci/run`` on a clean clone of ``0284be6`` (the release commit
with its records) with an empty HOME, after run 36, on an otherwise idle
machine: 12 of 12 steps passed in 11.5 minutes (74 CPU minutes). The three
groups run side by side: the bench, mutants and coverage of both levels at
800 ps with the latency traces and the link restart test; the bench at
888.9 ps on both levels; and the lane's flow through global placement, its
equivalence, the floorplan check and the early sign-off of both levels at
800 ps. Run 28 (the fold, loaded by other runs) had taken 15 minutes.

Not done, not checked
---------------------

* Crosstalk is not analysed, the SRAMs have typical views only and no
  layout, and the kit has no antenna rules, as in every release.
* The spare flops are clocked, as in revision B.
* The capture margin at the top's pins at 800 ps depends on the driving
  cell that the specification's limits put on every port, the link clock
  ports included. Without it on the clock ports, the worst window slack
  would be about 9 ps, under the 25 ps target (integration notes,
  "Capture table").
* 86% of the top's cells are RVT (``check-vt-utilization``), and 3,162 of
  its 3,423 scan flops are RVT in the final DEF, although the kit settings
  say that flops stay LVT and bar RVT scan flops. The lane's flops are all
  LVT. Revision B's top was alike (90% RVT cells). Timing, skew and hold
  pass at sign-off, but the clock tree's LVT buffers do not track those
  flops over the corners as the settings intend, and the cause was not
  traced.
* ``make proofs`` was not run again on revision C's RTL, which is release
  1.4's function as in run 24's draws.
