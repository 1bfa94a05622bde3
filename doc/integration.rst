Ayagoz-TSB integration notes
============================

Ayagoz-TSB is the trigger and time-stamp bridge of one oscilloscope channel,
and the chip places four of them, one for each input channel. Each copy is one
hard block (``tsb``) of 291.6 x 149.04 µm in ASAP7. It contains four hardened
lane partitions (``tsb_lane``), which capture the four ADC links along the
south edge, and the top's own logic with 14 SRAM macros. The block runs on
``core_clk`` and on the four forwarded link clocks, all at 1.25 GHz
(800.0 ps) or all at 1.125 GHz (888.9 ps). Both speed grades use the same
layout, revision E of both levels (release 2.2).

These notes are for the chip team. What is seen at the ports and registers is
in the *Ayagoz-TSB interface specification*, and the floorplan and budgets are
derived in the *Ayagoz-TSB plan*.

Hand-off
--------

``make handoff`` collects the hand-off of head's layouts in
``build/handoff/``. It takes the routed layouts as they stand in ``build/``
and builds only what is missing.

The block ships at two speed grades from the same layouts: 1,250 MHz
(800.0 ps) and 1,125 MHz (888.9 ps). The layout, abstract, netlist and
parasitics of each level serve both grades and are handed off once. The
functional timing models, the functional constraints and the capture table
come once for each grade, with the grade in the file name (``1250`` or
``1125``). Shift mode runs at 10 ns at both grades, so its models and
constraints carry no grade.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Files
     - 1,250 MHz grade
     - 1,125 MHz grade
   * - functional timing models
     - ``*_func_1250_<corner>.lib``, ``tsb_lane_modes_1250_<corner>.lib``
     - ``*_func_1125_<corner>.lib``, ``tsb_lane_modes_1125_<corner>.lib``
   * - functional constraints
     - ``*.func_1250.<corner>.sdc``
     - ``*.func_1125.<corner>.sdc``
   * - capture table
     - ``capture_table_1250.rst``
     - ``capture_table_1125.rst``
   * - shift models and constraints, GDS, LEF, netlists, SPEF, spare lists,
       crossings
     - the same files
     - the same files

The figures in the later sections are those of revision C, except where
a later run is named: run 44 is revision D (release 2.1). Revision E's own
sign-off, clock, capture and IR figures are in the release record
(*Release 2.2*, run 51) and in the hand-off's capture tables, and the
tables below that name run 44 or earlier are not yet renewed for it. The
revision C sign-off figures come from run 36, ``make signoff`` of the release commit, where all
four configurations passed, or from runs 33 (the lanes) and 34 (the tops)
where a figure was taken from those earlier sign-offs of the same layouts.
Run 38 took the project's checks, the model figures and the hand-off on a
copy of the build of runs 33 and 34. Its final DEFs have the checksums
``d2b9db04619b`` (lane) and ``9e33af2b9873`` (top) in ``make layout-sums``,
as run 36's do. A figure that is still revision B's says so.

The hand-off of releases 1.4 and 1.5 (revision B's top with four lanes of the
release 1.4 ECO) comes from ``make handoff`` in a checkout of ``544aefe``. It
has one grade, 1,125 MHz, with names that carry none, and it holds the ECO's
notes (``tsb_lane.eco.txt``). The hand-offs of releases 1.0 to 1.3 come from
their own checkouts (see the README).

The block's own abstract and timing models are written from the routed top,
in one session for each mode, grade and corner, with the lanes read through
their views. The lane's files are handed off too, so that the chip can time
the block flat or through the lane's models. The table lists every file of
the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - File
     - Level
     - What it is for
   * - ``tsb/tsb.gds``
     - top
     - layout for the chip's merge, with the lane layout merged in four
       times
   * - ``tsb/tsb.lef``
     - top
     - abstract for the chip's floorplan and routing
   * - ``tsb/tsb_func_1250_slow.lib`` to ``tsb_func_1250_fast.lib``,
       ``tsb/tsb_func_1125_slow.lib`` to ``tsb_func_1125_fast.lib``
     - top
     - timing models in functional mode at SS, TT and FF, one set for each
       grade, for the chip's timing with the block as one cell (see
       "Timing models")
   * - ``tsb/tsb_shift_slow.lib`` to ``tsb_shift_fast.lib``
     - top
     - timing models in shift mode at SS, TT and FF, for both grades
   * - ``tsb/tsb.v``, ``tsb/tsb.spef``
     - top
     - routed netlist, with ``u_lane0`` to ``u_lane3`` and the SRAMs as
       instances, and the parasitics of the top's own nets, for timing
       in both modes
   * - ``tsb/tsb.func_1250.slow.sdc`` to ``tsb.func_1250.fast.sdc``,
       ``tsb/tsb.func_1125.slow.sdc`` to ``tsb.func_1125.fast.sdc``
     - top
     - plain functional constraints of each grade at each corner (see
       "Modes and constraints")
   * - ``tsb/tsb.shift.slow.sdc`` to ``tsb.shift.fast.sdc``
     - top
     - plain shift constraints at each corner, for both grades
   * - ``tsb/tsb.crossings.sdc``
     - top
     - the lanes' crossing exceptions, read after the top's file where the
       block is timed flat
   * - ``tsb/tsb.spares.tsv``, ``tsb_lane/tsb_lane.spares.tsv``
     - both
     - every spare cell with its master, origin, orientation and tie net,
       for a metal-only change (see "Spare cells")
   * - ``tsb_lane/tsb_lane.gds``, ``.lef``, ``.v``, ``.spef``
     - lane
     - the same views of the lane partition
   * - ``tsb_lane/tsb_lane_func_1250_slow.lib`` to
       ``tsb_lane_func_1250_fast.lib``,
       ``tsb_lane/tsb_lane_func_1125_slow.lib`` to
       ``tsb_lane_func_1125_fast.lib``
     - lane
     - functional timing models of the lane for each grade, which the top's
       models and constraints of the same grade read
   * - ``tsb_lane/tsb_lane_shift_slow.lib`` to ``tsb_lane_shift_fast.lib``
     - lane
     - shift timing models of the lane, for both grades
   * - ``tsb_lane/tsb_lane_modes_1250_slow.lib`` to
       ``tsb_lane_modes_1250_fast.lib``,
       ``tsb_lane/tsb_lane_modes_1125_slow.lib`` to
       ``tsb_lane_modes_1125_fast.lib``
     - lane
     - one model of both modes for each grade and corner, each arc that
       differs between them under a condition on ``scan_en``
   * - ``tsb_lane/tsb_lane.func_1250.slow.sdc`` to
       ``tsb_lane.func_1250.fast.sdc``,
       ``tsb_lane/tsb_lane.func_1125.slow.sdc`` to
       ``tsb_lane.func_1125.fast.sdc``
     - lane
     - plain functional constraints of each grade at each corner
   * - ``tsb_lane/tsb_lane.shift.slow.sdc`` to ``tsb_lane.shift.fast.sdc``
     - lane
     - plain shift constraints at each corner, for both grades
   * - ``capture_table_1250.rst``, ``capture_table_1125.rst``
     - both
     - slack and clock arrival of every link line's capture at each grade
       (see "Capture table")
   * - ``SHA256SUMS``
     - both
     - checksums of all the files above

The views of each mode and grade and the merged lane models are made by
the rules in ``flow/views.mk``. Each hand-off model takes its file name as
its library name (``tsb_func_1250_slow``). A file of an earlier hand-off that
the current one no longer holds is removed before the checksums are
written.

The functional timing models have ``scan_en`` held low. The clock ports have
no driving cell in them, and each model starts at the block's clock pins and
carries the clock trees inside as clock tree paths. The kit has one set of
extraction rules, so one SPEF file serves every corner.

The SRAMs (``fakeram_256x64`` twelve times and ``fakeregfile_64x64`` twice)
have no layout in the kit. They are empty cells in ``tsb.gds`` and black boxes
in our DRC and LVS, so their layouts must be supplied at the chip's merge.
Their timing views are typical only, and we derate them by 10% at every
corner. Every figure that depends on them is an estimate.

``make handoff`` runs ``make check-capture`` at each grade
(``CHECK_GRADE=1250`` and ``CHECK_GRADE=1125``). Each times the routed
hierarchy flat at SS and FF with that grade's constraints (four sessions of
about ten seconds) and writes ``build/checks/capture_table.rst`` or
``build/checks_1125/capture_table.rst``. The hand-off copies them as
``capture_table_1250.rst`` and ``capture_table_1125.rst``, so each always
belongs to the layout that is handed off. ``make signoff`` takes the hand-off
once more after the sign-off runs, so that the tables are then timed on
sign-off's own netlists and parasitics.

Spare cells
-----------

Both levels carry groups of spare cells on an even grid over their free
core: 48 groups in each lane and 36 at the top. A group is one each of
``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AO22x1`` and ``SDFHx1``,
beside a ``TIELOx1`` that ties every data input of the group
(``spare_N_low``). Every spare is LVT except the top's flops, which are
``SDFHx1_ASAP7_75t_R`` in revision C as in revision B. The instances are
named ``spare_N_KIND``. A metal-only change cuts a gate's input from the tie
net and wires it where it is needed. The spare flop's clock is on
``core_clk``, clocked by the tree like any other flop, and its scan input and
scan enable are tied, so it is on no chain. The ``AO22x1`` with the group's
inverter makes a multiplexer, which the kit does not have.

The spare lists of run 38 hold 288 spare cells and 48 tie cells in the lane
(``tsb_lane.spares.tsv``) and 216 and 36 at the top (``tsb.spares.tsv``). In
both final DEFs every input of a spare but the flops' clock pins is on its
group's tie net and no output is connected, so every spare of revision C is
free.

Release 1.4 was a metal-only ECO of revision B's lane on the ``NOR2x1`` and
the ``INVx1`` of its group 11 (``spare_11_nor`` and ``spare_11_inv``), with
new masks for V1 to V3 and M2 to M4 of the lane only. Revision C lays the
lane out again from RTL that holds the release 1.4 change, so that ECO and
its notes (``tsb_lane.eco.txt``) belong to the hand-off of releases 1.4 and
1.5 alone.

Timing models
-------------

Each level has a timing model of each mode at the SS, TT and FF corners,
and in functional mode one for each grade. A model is written from the
level's routed database and parasitics, in one session for each mode, grade
and corner. It uses the constraints of its mode and grade without the
driving cell on the clock ports:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Models
     - Top
     - Lane
   * - functional, 1,250 MHz
     - ``tsb_1250.views.sdc``
     - ``tsb_lane_1250.views.sdc``
   * - functional, 1,125 MHz
     - ``tsb.views.sdc``
     - ``tsb_lane.views.sdc``
   * - shift, both grades
     - ``tsb.shift_views.sdc``
     - ``tsb_lane.shift_views.sdc``

The top's model of a mode and grade reads the lane's model of the same mode,
grade and corner. Every model starts at the block's clock pins and carries
the clock trees inside as clock tree paths. The functional models of earlier
hand-offs also came under plain names (``tsb_slow.lib``). These are gone,
since they do not show the grade.

The two grades' constraints differ in the period and in the delays at the
ports and link lines. A model holds the block's own arcs and checks, not the
delays outside it, so the models of the two grades come out nearly the same.
``make compare-grade-models`` compares each functional and merged model of
the hand-off with its model of the other grade, line by line with the
library names and comments set aside, and writes the result to
``build/handoff-work/grade_models.rst``. In run 38 the lane's SS models and
the top's FF model were equal, and every other pair differed only in the
minimum period at one clock pin, by less than 0.001 ps. Both sets are
handed off all the same, each written from its own grade's constraints,
because a later layout or constraint can make them differ. A difference is reported and does not fail the target.

The sign-off command reads one model of the lane at each corner for both
modes. The merged model ``tsb_lane_modes_<grade>_<corner>.lib`` therefore
holds the arcs of both. The top's sign-off reads the 1,250 MHz set at both
grades. Where the two modes give the same arcs between two pins, those
arcs are kept once and hold in either mode. Where they differ, the functional
arcs carry the condition ``!scan_en`` and the shift arcs ``scan_en``, and the
case analysis on ``scan_en`` in each mode's constraints selects them. Note
that the timer drops an arc without a condition wherever an arc with a true
condition joins the same two pins, so every arc between such a pair carries a
condition. On revision C's lane the modes differ only in the checks at
``core_rst_n`` and ``rx_rst_n``, the minimum period and pulse width of both
clocks, and the clock tree paths of ``core_clk``.

``make check-models`` checks this in two steps. A small block in
``tests/cases/models`` shows that the timer disables a delay arc and a
setup and hold check whose condition is false under case analysis, and the
same block without the conditions is seen to fail. Then the routed top is
timed in each mode at SS and FF once with the merged model and once with the
lane's model of that mode, and every endpoint must have the same slack. This
is done for both grades' merged sets, each in functional mode with the top's
functional constraints of its grade. Shift mode is timed with each set too,
because the arcs that the merge leaves without a condition depend on the
functional model beside the shift model. In run 38 every endpoint matched,
16,603 in functional mode and 16,490 in shift mode at each corner, and on run
36's build the same holds for both sets.

Merged models with the modes swapped (``tests/cases/models/swapped_modes.sh``)
fail the check, and ``make check-models-faults`` shows it. With both sets
swapped all eight comparisons fail. With the 1,125 MHz set alone swapped its
four fail while the 1,250 MHz set passes. In functional mode the lanes'
``core_rst_n`` checks are then missing at SS and FF, and the slack at
``rx_rst_n`` moves by 5 to 9 ps. A 1,250 MHz merged model in place of the
1,125 MHz one would pass, since the two functional models of revision C's
lane differ only by 0.03 fs in the minimum period of ``rx_clk`` at FF.

Because the shift constraints hold ``core_rst_n`` inactive, the lane's shift
model has no check at that pin, and the top's path from its reset tree into
the lanes is timed in functional mode only.

The lane's shift model still has the capture checks of the link lines. The
kit's scan flop has a data check without a condition beside those under
``!SE``, and the timer keeps it with ``scan_en`` high. The top's shift
constraints therefore take the lines as asynchronous inputs with a 2,000 ps
bound and no hold check, because the ADC does not drive them during test.

Models against layouts
~~~~~~~~~~~~~~~~~~~~~~

We compared each model with its routed layout at the block boundary. Each
level and mode was timed twice with the same views constraints. One session
read the model as a single cell. The other read the routed database and
parasitics, with the top reading the lane's model of the same mode. Both
sessions count the port delays from the clock edge at the clock pin, where
the model's arcs start, and not from the mean register arrival as sign-off
does. The hold slacks of the core-side ports are negative for that reason
and say nothing about sign-off. For inputs the tables give the worst setup
and hold slack of the group. For outputs they give the latest and earliest
arrival, which is the clock-to-output from the clock pin.

The figures were made by ``make model-figures`` on revision C's layouts
(run 38), with the functional models of the 1,250 MHz grade and the shift
models. Every model agrees with its layout within 0.9 ps, against 1.9 ps in
release 1.4 and 1.1 ps in release 1.0. The largest difference is the top's
setup slack at the command stream in both modes, where the model reads
0.9 ps less than the layout at SS and FF.

The top's link lines show -17.1 ps (model) and -16.5 ps (layout) of setup
slack at SS in functional mode, where sign-off gives +7.5 ps (run 34). The views constraints put no driving
cell on the clock ports, while the sign-off constraints drive ``rx_clk<k>``
with the same ``BUFx4_ASAP7_75t_L`` as the lines. At SS that cell delays the
capturing edge by 14.6 ps at the pin and slows it to 34 ps, which lowers the
lane's setup time at ``rx_data[11]`` by 9.4 ps. With the cell added on
``rx_clk0``, the layout session gives +7.6 ps. The capture table below
carries the same credit.

.. The tables below are generated by scripts/models/boundary_table.py (make model-figures, run 44).

Lane, func mode
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 20 12

   * - Ports
     - Figure (ps)
     - SS, view / layout
     - FF, view / layout
     - Largest difference
   * - configuration bus
     - setup slack
     - 205.6 / 205.7
     - 221.5 / 221.5
     - -0.1
   * - configuration bus
     - hold slack
     - -98.3 / -98.3
     - -60.0 / -60.0
     - +0.0
   * - link lines
     - setup slack
     - 15.8 / 15.8
     - 48.9 / 48.9
     - +0.0
   * - link lines
     - hold slack
     - 89.4 / 89.4
     - 85.3 / 85.3
     - +0.0
   * - scan chains
     - setup slack
     - 584.9 / 585.0
     - 618.6 / 618.6
     - -0.1
   * - scan chains
     - hold slack
     - -67.7 / -67.7
     - -57.0 / -57.0
     - +0.0
   * - samples
     - clock to output, late
     - 248.8 / 248.4
     - 142.0 / 141.8
     - +0.4
   * - samples
     - clock to output, early
     - 197.2 / 197.2
     - 115.0 / 115.0
     - +0.0
   * - read data
     - clock to output, late
     - 285.4 / 285.2
     - 159.3 / 159.1
     - +0.2
   * - read data
     - clock to output, early
     - 219.1 / 219.2
     - 127.3 / 127.3
     - -0.1
   * - scan chains
     - clock to output, late
     - 322.3 / 322.0
     - 172.4 / 172.3
     - +0.3
   * - scan chains
     - clock to output, early
     - 234.5 / 234.5
     - 131.7 / 131.7
     - +0.0

Lane, shift mode
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 20 12

   * - Ports
     - Figure (ps)
     - SS, view / layout
     - FF, view / layout
     - Largest difference
   * - configuration bus
     - setup slack
     - 7980.6 / 7980.7
     - 7996.5 / 7996.5
     - -0.1
   * - configuration bus
     - hold slack
     - -118.3 / -118.3
     - -80.0 / -80.0
     - +0.0
   * - link lines
     - setup slack
     - 2910.8 / 2910.8
     - 2943.9 / 2943.9
     - +0.0
   * - link lines
     - hold slack
     - -15.6 / -15.6
     - -19.7 / -19.7
     - +0.0
   * - scan chains
     - setup slack
     - 7944.9 / 7945.0
     - 7978.6 / 7978.6
     - -0.1
   * - scan chains
     - hold slack
     - -67.7 / -67.7
     - -57.0 / -57.0
     - +0.0
   * - samples
     - clock to output, late
     - 248.8 / 248.4
     - 142.0 / 141.8
     - +0.4
   * - samples
     - clock to output, early
     - 197.2 / 197.2
     - 115.0 / 115.0
     - +0.0
   * - read data
     - clock to output, late
     - 285.4 / 285.2
     - 159.3 / 159.1
     - +0.2
   * - read data
     - clock to output, early
     - 219.1 / 219.2
     - 127.3 / 127.3
     - -0.1
   * - scan chains
     - clock to output, late
     - 322.3 / 322.0
     - 172.4 / 172.3
     - +0.3
   * - scan chains
     - clock to output, early
     - 234.5 / 234.5
     - 131.7 / 131.7
     - +0.0

Top, func mode
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 20 12

   * - Ports
     - Figure (ps)
     - SS, view / layout
     - FF, view / layout
     - Largest difference
   * - command stream
     - setup slack
     - 432.5 / 433.8
     - 453.9 / 454.9
     - -1.3
   * - command stream
     - hold slack
     - -137.1 / -140.6
     - -103.7 / -105.3
     - +3.5
   * - rec_ready
     - setup slack
     - 350.7 / 351.0
     - 396.0 / 396.2
     - -0.3
   * - rec_ready
     - hold slack
     - -138.8 / -139.0
     - -101.3 / -101.4
     - +0.2
   * - link lines
     - setup slack
     - 23.9 / 24.1
     - 60.1 / 60.4
     - -0.3
   * - link lines
     - hold slack
     - 53.3 / 53.1
     - 61.3 / 61.2
     - +0.2
   * - scan chains
     - setup slack
     - 582.6 / 582.7
     - 629.5 / 629.6
     - -0.1
   * - scan chains
     - hold slack
     - -118.9 / -118.9
     - -98.6 / -98.6
     - +0.0
   * - cmd_ready
     - clock to output, late
     - 434.5 / 434.6
     - 246.0 / 246.0
     - -0.1
   * - cmd_ready
     - clock to output, early
     - 365.5 / 365.9
     - 212.8 / 213.0
     - -0.4
   * - record stream
     - clock to output, late
     - 445.7 / 445.3
     - 246.1 / 245.9
     - +0.4
   * - record stream
     - clock to output, early
     - 315.7 / 315.7
     - 183.9 / 184.1
     - -0.2
   * - samples
     - clock to output, late
     - 447.3 / 446.9
     - 247.2 / 246.8
     - +0.4
   * - samples
     - clock to output, early
     - 315.2 / 315.2
     - 181.3 / 181.5
     - -0.2
   * - trig_out
     - clock to output, late
     - 436.4 / 436.1
     - 241.4 / 241.1
     - +0.3
   * - trig_out
     - clock to output, early
     - 373.7 / 373.7
     - 209.0 / 209.1
     - -0.1
   * - scan chains
     - clock to output, late
     - 420.1 / 419.7
     - 240.5 / 240.1
     - +0.4
   * - scan chains
     - clock to output, early
     - 299.9 / 300.1
     - 177.2 / 177.2
     - -0.2

Top, shift mode
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 20 12

   * - Ports
     - Figure (ps)
     - SS, view / layout
     - FF, view / layout
     - Largest difference
   * - command stream
     - setup slack
     - 7992.5 / 7993.8
     - 8013.9 / 8014.9
     - -1.3
   * - command stream
     - hold slack
     - -137.1 / -140.6
     - -103.7 / -105.3
     - +3.5
   * - rec_ready
     - setup slack
     - 7910.7 / 7911.0
     - 7956.0 / 7956.2
     - -0.3
   * - rec_ready
     - hold slack
     - -138.8 / -139.0
     - -101.3 / -101.4
     - +0.2
   * - link lines
     - setup slack
     - 1918.9 / 1919.1
     - 1955.1 / 1955.4
     - -0.3
   * - link lines
     - hold slack
     - no path
     - no path
     - none
   * - scan chains
     - setup slack
     - 7942.6 / 7942.7
     - 7989.5 / 7989.6
     - -0.1
   * - scan chains
     - hold slack
     - -118.9 / -118.9
     - -98.6 / -98.6
     - +0.0
   * - cmd_ready
     - clock to output, late
     - 434.5 / 434.6
     - 246.0 / 246.0
     - -0.1
   * - cmd_ready
     - clock to output, early
     - 365.5 / 365.9
     - 212.8 / 213.0
     - -0.4
   * - record stream
     - clock to output, late
     - 445.7 / 445.3
     - 246.1 / 245.9
     - +0.4
   * - record stream
     - clock to output, early
     - 315.7 / 315.7
     - 183.9 / 184.1
     - -0.2
   * - samples
     - clock to output, late
     - 447.3 / 446.9
     - 247.2 / 246.8
     - +0.4
   * - samples
     - clock to output, early
     - 315.2 / 315.2
     - 181.3 / 181.5
     - -0.2
   * - trig_out
     - clock to output, late
     - 436.4 / 436.1
     - 241.4 / 241.1
     - +0.3
   * - trig_out
     - clock to output, early
     - 373.7 / 373.7
     - 209.0 / 209.1
     - -0.1
   * - scan chains
     - clock to output, late
     - 420.1 / 419.7
     - 240.5 / 240.1
     - +0.4
   * - scan chains
     - clock to output, early
     - 299.9 / 300.1
     - 177.2 / 177.2
     - -0.2

Outline and pins
----------------

The outline is 291.6 x 149.04 µm, with the origin at the south-west corner.
The four lanes (65.232 x 84.78 µm each) lie flush with the south edge in R0,
lane k at x = 3.024 + 73.44 k µm, with 8.208 µm channels between them. The
SRAMs form one row above the lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 36

   * - Edge
     - Layer
     - Ports
     - Position (µm)
   * - South
     - M7
     - ``rx_clk<k>``, ``rx_rst_n<k>``, ``rx_data<k>[23:0]``, ``rx_frame<k>``
     - above lane k's own pins, x = 5.6 to 65.6 for link 0 and 73.44 µm
       further for each next link, with ``rx_clk<k>`` at the lane's centre
   * - North
     - M5
     - ``cmd_data[31:0]``, ``cmd_valid``, ``cmd_ready``
     - x = 1.2 to 16.4
   * - North
     - M5
     - ``smp_data[191:0]``, slice s (bits 64s+63 to 64s) above SRAM slice s
     - x = 17.2 to 261.4
   * - North
     - M5
     - ``smp_trig``, ``core_rst_n``, ``trig_out``, ``core_clk``
     - x = 144.3 to 147.3, at the centre
   * - North
     - M5
     - ``rec_data[127:0]``, ``rec_valid``, ``rec_ready``
     - x = 260.4 to 290.5
   * - West
     - M4
     - ``scan_en``, scan chains 0 to 9 (lanes 0 and 1), 20 and 21
     - y = 88.0 to 145.8
   * - East
     - M4
     - scan chains 10 to 19 (lanes 2 and 3), 22 and 23
     - y = 88.0 to 145.8

Every signal pin lies on the platform's track grid of its layer. If the
chip's tracks start at the same offsets, an origin on a multiple of 0.192 µm
in x and 0.048 µm in y keeps them on the chip's M4, M5 and M7 tracks.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. Both pins are vertical
M7 straps, 0.288 µm wide, 27 of each at a pitch of 10.8 µm, running over the
whole height of the core. M7 is the top layer of the block. The abstract
blocks M1 to M7 over the whole outline, so the chip reaches the straps from
M8 and can route over the block on M8 and M9. No shape of either level lies
outside its die (``make check-die-bounds``, run 38).

Inside, each lane has its own grid with its supply pins on M5 straps, 12 of
each, 0.12 µm wide at a pitch of 5.4 µm, which the top's M6 straps join.

Abstracts
---------

``make check-abstracts`` (``scripts/handoff/check_abstract.py``) reads each
hand-off LEF beside its level's routed DEF (``build/<level>/final/``) and
checks it against the placed pins and the plan.

- Every pin of the DEF is in the LEF with the same shapes, and no other.
- Each signal pin lies on its planned edge and layer, on a vertical layer at
  the north and south edges and a horizontal one at the west and east. The
  lane's pins are on M5. The top's are on M7 at the south, M5 at the north
  and M4 at the west and east, with the scan ports split as in the table
  above. Each link's pins lie in their lane's segment, and each ``rx_clk``
  pin within 1 µm of its lane's centre.
- ``VDD`` and ``VSS`` are the only supply pins, on M5 in the lane and M7 at
  the top, with the DEF's shapes.
- The obstructions cover the whole die on M1 to M5 in the lane and M1 to M7
  at the top.
- ``SIZE`` is the DEF's die, with the origin at its south-west corner, and
  no pin or obstruction shape reaches outside the die.

On revision C's layouts (run 38) both abstracts pass: the lane with 180
signal pins, two supply pins and 11 obstruction shapes, the top with 517
signal pins, two supply pins and 13 obstruction shapes, as on the layouts of
release 1.0 (commit 32449dd). On the layout of 06073b2 the top's abstract
failed on the shapes outside the die and on nothing else: 23 of its 28
``VDD`` straps and 23 of its 28 ``VSS`` straps reached 9 nm below the south
edge, and every obstruction started 23 nm below it. The core now starts one row up, which removed them.
``tests/cases/handoff/spoil_lef.py`` writes a copy of the lane's abstract with
``rx_clk`` on M4, ``sample_valid`` left out, no M3 obstruction and ``SIZE``
one row too high. Given that copy (``HANDOFF_ABSTRACTS=tsb_lane
HANDOFF_LEF_tsb_lane=<copy>``), the check failed on these four faults and
on nothing else.

The abstracts leave out what the chip's router and checks cannot take from
them.

- There is no antenna data (no ``ANTENNA*`` statement on any pin), so the
  chip's antenna check sees neither the gate area nor the diffusion behind a
  pin.
- Each pin is one rectangle at the die's edge, 384 nm deep and 24 nm wide
  (32 nm on M7). There is no access direction or via rule beyond the layer
  itself.
- The obstructions fill every routing layer of the level over the whole die
  (the lane is left open above M5 and the top above M7), so nothing of the
  routing inside is seen, and there are no obstructions on the via layers.
- The supply pins give the straps only. The grid below them, and so the
  IR drop inside, is not in the abstract.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 36

   * - Clock
     - Source
     - Period
     - Tree
   * - ``core_clk``
     - chip PLL
     - 800.0 or 888.9 ps by grade, 10 ns in shift
     - one tree from the north pin to the four lanes and the top's flops
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded with link k
     - that of ``core_clk`` (DDR), 10 ns in shift
     - one ``BUFx5_ASAP7_75t_SL`` at the port, beside the link lines' port
       buffers, then lane k's own tree

The specification limits the ``core_clk`` insertion to 595 ps from the
block's pin. The cap lets the chip balance this block against its neighbours
on the same PLL (the other three channel blocks and the acquisition memory
controller). The timing models carry the block's insertion as clock tree
paths, which the chip's tree can be balanced against. We planned 300 ps for
the top's trunk and 150 ps for a lane's tree, which leaves 145 ps. In run 44
the latest ``core_clk`` sink sees 269.5 ps at SS (``make check-clocks``, with
the 5% OCV derates), and the lane's own mean arrival is 149.9 ps at SS
(run 33).

The skew limit is a window of 100 ps over every ``core_clk`` sink of the
block. It was shared out before the lanes were hardened. For each
``rx_clk<k>`` the limits are 30 ps over the lane's 50 capture flops and
80 ps over the rest of its domain. The measured figures are run 44's, and each skew is the wider of the spreads of the late
and of the early arrivals. They hold at both grades, since the trees are the
same.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Skew
     - Limit (ps)
     - SS (ps)
     - FF (ps)
   * - ``core_clk``, inside one lane (worst lane)
     - 40
     - 16.2
     - 10.6
   * - ``core_clk``, between the four lane clock pins
     - 10
     - 3.2
     - 5.2
   * - ``core_clk``, top flops and SRAM clock pins outside the lanes' window
       (furthest on either side)
     - 25 + 25
     - 9.5
     - 4.3
   * - ``core_clk``, whole block
     - 100
     - 24.9
     - 18.4
   * - ``rx_clk<k>``, the lane's 50 capture flops
     - 30
     - 4.4
     - 4.6
   * - ``rx_clk<k>``, the other 423 registers of the lane
     - 80
     - 2.2
     - 2.6

The top sinks furthest outside the lanes' window are ``u_pretrig.g_bank[1].g_macro[1].u_sram.u_macro/clk`` at SS and ``u_records.u_sram_low.u_macro/rclk`` at FF.

The link clocks share the PLL's reference with ``core_clk`` at an unknown
phase, so they are asynchronous to it and to each other. They meet
``core_clk`` only in the lanes' elastic buffers, and the chip needs no
crossing constraint of its own for them.

Port budgets
------------

Every port is registered at its pin, except ``rec_ready``, which drives the
load enable of the record output register. There is one set of external
delays for each grade (``constraints/grade_1250.sdc`` and
``grade_1125.sdc``). Those of the 1,125 MHz grade are the specification's,
and those of the 1,250 MHz grade scale them with the period. Each counts
from the mean ``core_clk`` arrival at the block's port registers, and the
sign-off check holds every port register within 5% of the period of that
mean (40 ps at 1,250 MHz, 44.4 ps at 1,125 MHz). The furthest is 8.7 ps from it at SS in run 34. The chip's side
of a path has the external delay, provided that the chip's own clock arrives
with that mean. The *Ayagoz-TSB plan* (section "Revision C") derives what
each grade leaves inside the block.

.. list-table::
   :header-rows: 1
   :widths: 28 8 18 23 23

   * - Ports
     - Dir
     - Clock
     - 1,250 MHz (ps)
     - 1,125 MHz (ps)
   * - ``cmd_data[31:0]``, ``cmd_valid``
     - in
     - ``core_clk``
     - 360
     - 400
   * - ``cmd_ready``
     - out
     - ``core_clk``
     - 360
     - 400
   * - ``rec_data[127:0]``, ``rec_valid``
     - out
     - ``core_clk``
     - 360
     - 400
   * - ``rec_ready``
     - in
     - ``core_clk``
     - 360
     - 400
   * - ``smp_data[191:0]``, ``smp_trig``
     - out
     - ``core_clk``
     - 320
     - 355
   * - ``trig_out``
     - out
     - ``core_clk``
     - 401
     - 445
   * - ``rx_data<k>[23:0]``, ``rx_frame<k>``
     - in
     - ``rx_clk<k>``, both edges
     - center-aligned, 400.0 ps UI (``-max 295``, ``-min 105``)
     - center-aligned, 444.4 ps UI (``-max 318``, ``-min 127``)
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - ``core_clk``, or ``rx_clk<k>`` for chain 5k
     - 160, a fifth of the period
     - 177.8, a fifth of the period
   * - ``core_rst_n``, ``rx_rst_n<k>``
     - in
     - none
     - asynchronous
     - asynchronous

The link lines have ±70 ps of data-to-clock skew at the pins at both grades,
and their input delays hold the 25 ps capture margin. In shift mode the scan
ports take 2,000 ps at both grades.

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driving them, the clock ports
too, and outputs with 5 fF of load. A weaker driver or a larger load must be
checked with the timing models. The link lines are timed against the ±70 ps
window, so any skew that the chip's wiring adds between a link's clock and
its lines must come out of that window. The capture keeps at least 25 ps
of window slack with or without the driving cell on the clock or on the
lines (see "Capture table").
Scan chain 5k belongs to ``rx_clk<k>``, and its input is launched on the
falling edge.

Lane boundary
~~~~~~~~~~~~~

The chip can time the block through the lane's models, which carry the
lane's own budgets at its boundary. The lane keeps a fixed share of each path
across it, the same at both grades, and the top takes the rest of the cycle.
Every lane port has its register at the pin. The lane's delays count from the
mean ``core_clk`` arrival and are the period less the 25 ps of uncertainty
less the share (``constraints/lane_core_ports.sdc``).

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Lane ports
     - Share (ps)
     - ``-max`` at 800.0 ps
     - ``-max`` at 888.9 ps
     - ``-min``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``core_rst_n`` (in)
     - 200
     - 575
     - 663.9
     - 20
   * - ``cfg_rdata``, ``cfg_rvalid`` (out)
     - 200
     - 575
     - 663.9
     - 0
   * - ``sample_data``, ``sample_level``, ``sample_valid`` (out)
     - 150
     - 625
     - 713.9
     - 0

The ``-min 20`` on the lane's core-side inputs is a hold credit, the same in
both modes and grades (``constraints/lane_credit.sdc``). The top's launch
flops and wires must reach those inputs at least 20 ps after the mean
``core_clk`` arrival. ``make check-lane-inputs`` holds the top to it in flat
timing. In run 38 the earliest arrival is 48.7 ps after the mean at FF and
97.6 ps at SS (``u_lane1``), at both grades.

Resets
------

Each reset may change at its pin at any time, and both of its edges pass a
synchronizer in its own domain, so the chip needs no timing on either edge.
Its clock must run while it is asserted, and no order between the resets is
needed.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Minimum length
     - Synchronized in
   * - ``core_rst_n``
     - 32 core cycles
     - ``tsb_reset``, then a registered tree to the top and the lanes
   * - ``rx_rst_n<k>``
     - 32 ``rx_clk<k>`` cycles
     - lane k, by two flops in its ``rx_clk`` domain

The minimum lengths and the effect of each reset alone are those of the
*Ayagoz-TSB interface specification*, section "Resets". Both reset inputs
have a 400 ps bound from the pin inside the block, which only keeps their
wires short.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Mode
     - Settings
     - Top
     - Lane
   * - ``func``, 1,250 MHz
     - all five clocks at 800.0 ps, ``scan_en`` held at 0
     - ``tsb.func_1250.<corner>.sdc``
     - ``tsb_lane.func_1250.<corner>.sdc``
   * - ``func``, 1,125 MHz
     - all five clocks at 888.9 ps, ``scan_en`` held at 0
     - ``tsb.func_1125.<corner>.sdc``
     - ``tsb_lane.func_1125.<corner>.sdc``
   * - ``shift``
     - all five clocks at 10 ns, ``scan_en`` held at 1, every reset held
       inactive
     - ``tsb.shift.<corner>.sdc``
     - ``tsb_lane.shift.<corner>.sdc``

Both modes take 25 ps of setup and 8 ps of hold uncertainty and a 5% OCV
derate. The corner is ``slow``, ``typical`` or ``fast``, as in the names of
the timing models.

Plain constraints
~~~~~~~~~~~~~~~~~

Our own constraint files source each other and the sign-off command's SDC
helper, whose ``at_mean_arrival`` counts the port budgets from the register
nearest the mean clock arrival of the built tree. The chip team has neither,
so the hand-off carries plain files instead. ``scripts/handoff/resolve_sdc.tcl``
writes them, one session for each level, mode, grade and corner. It reads the
routed database and parasitics of the level with the corner's libraries (the
top with the lane's hand-off model of the same mode, grade and corner), as
sign-off does. It then runs the project's file of the mode and grade
(``tsb_lane_1250.func.sdc``, ``tsb_lane.func.sdc`` or ``tsb_lane.shift.sdc``,
and the top's alike) with every constraint command recorded as the timer
receives it.

- The sourced files are inlined in order, each under a heading with its
  name, and keep their comments.
- ``$period``, ``$scan_delay`` and every other variable appear as numbers,
  loops are unrolled, and objects are named (whole buses as ``name[*]``).
- Each ``at_mean_arrival`` becomes a plain ``-clock`` with the delay moved
  by the clock arrival at the reference register. A comment above the
  first use names the register, the corner, its early and late arrival and
  the mean arrival of the clock.
- The file ends with ``set_propagated_clock [all_clocks]``, since it
  describes the routed block. Nothing in it is sourced.

The reference pin is read the way the sign-off timer reads it. Every
``-max`` delay counts from the late arrival at the pin and every ``-min``
delay from the early one, on inputs and outputs alike, with no pessimism
credit between the pin and the path. Input delays add the arrival and output
delays subtract it. Note that the router's timer reads a reference pin of an
output delay the other way, early for ``-max`` and with pessimism credit. In
one-off sessions on the routed lane of release 1.0 at SS, with the router's
DEF and SPEF, our own files gave 9.1 ps of output setup slack at
``sample_level[8]`` in the router's timer and 31.0 ps in the sign-off timer.
The plain numbers remove that difference of reading.

The arrivals differ by corner far more than any slack margin, so each corner
has a file of its own. The table gives the reference arrivals of run 38's
files, which are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 15 15

   * - Level
     - Clock
     - Reference (rising edge, early / late)
     - SS (ps)
     - FF (ps)
   * - lane
     - ``core_clk``
     - register nearest the mean
     - 137.5 / 164.5
     - 81.1 / 94.7
   * - lane
     - ``rx_clk``
     - register nearest the mean
     - 76.9 / 93.6
     - 44.4 / 53.2
   * - top
     - ``core_clk``
     - register nearest the mean
     - 227.5 / 263.4
     - 139.8 / 160.2
   * - top
     - ``rx_clk<k>``
     - ``u_lane<k>/rx_clk``, for the scan ports of chain 5k
     - 16.6 / 21.8
     - 9.1 / 11.7

The reference registers sit at 151.0 ps (SS) and 87.9 ps (FF) midway in the
lane, and at 245.5 ps and 150.0 ps at the top. One file with the SS numbers
would put every input's ``-min`` delay 56 ps (lane) or 88 ps (top) late at
FF, where the lane's worst hold slack at sign-off is 9.2 ps (run 33), and so
hide hold violations of that size. The link lines count from the clock's
ideal edge at both levels, as in our own files. The top has no ``rx_clk``
register of its own, so its ``rx_rst_n<k>`` delays in shift mode count from
the edge too, and the scan ports of chain 5k from the lane's clock pin. That
pin's arrival is the delay of the ``BUFx4_ASAP7_75t_L`` that the constraints
put on the ``rx_clk<k>`` port and of the port's own buffer.
The ``typical`` files are written the same way and are not checked below.

Flat timing of the whole block reads the top's netlist and SPEF, the lane's
netlist with its SPEF once for each lane (``read_spef -path u_lane<k>``), the
top's file of the mode, grade and corner, and then ``tsb.crossings.sdc``,
since the top's files leave the lanes' domain crossings to the lanes.
``tsb.flow.sdc``, ``tsb_lane.flow.sdc`` and the view constraints are for our
layout and models only and are not handed off.

Reading them alone
~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads each hand-off SDC at SS and FF in a fresh
session of the router's timer (``scripts/handoff/plain_session.tcl``), with
the hand-off netlist and SPEF, the kit's cell and SRAM Liberty, and at the top
the lane's hand-off model of the same mode, grade and corner. No project or
sign-off procedure is loaded. A session fails on any warning or error while
a file is read (an object that matches nothing, an unknown command) and on
any line that sources or reads another file. It then writes the worst setup
and hold slack, and the target writes a table of them beside the sign-off
figures (the sign-off report's ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_...``) to ``build/handoff-work/plain/slack_table.rst``. Every session takes a few
seconds. A functional file is set beside the sign-off of its grade's
configuration (``tsb_lane_1250`` and ``tsb_1250`` for the 1,250 MHz files,
``tsb_lane`` and ``tsb`` for the 1,125 MHz ones), and a shift file beside
both. Where a configuration has no report in ``build/signoff/``, the table
says so and leaves its sign-off columns empty.

The table below comes from ``make handoff-check`` in run 38, against the
sign-off runs 33 and 34 of the same layouts. The target compares each level's
DEF with the checksum in its sign-off report, and all four matched.

.. The table below is build/handoff-work/plain/slack_table.rst of make handoff-check (run 38).

.. list-table::
   :header-rows: 1
   :widths: 26 14 9 9 9 9 8 8 8

   * - File
     - Configuration
     - Corner
     - Setup (ps)
     - Sign-off
     - Difference
     - Hold (ps)
     - Sign-off
     - Difference
   * - ``tsb_lane.func_1250.slow.sdc``
     - ``tsb_lane_1250``
     - SS
     - 39.1
     - 39.9
     - -0.8
     - 15.4
     - 14.6
     - +0.8
   * - ``tsb_lane.func_1250.fast.sdc``
     - ``tsb_lane_1250``
     - FF
     - 61.4
     - 61.8
     - -0.4
     - 9.9
     - 9.8
     - +0.2
   * - ``tsb_lane.shift.slow.sdc``
     - ``tsb_lane_1250``
     - SS
     - 78.0
     - 85.9
     - -7.9
     - 15.4
     - 14.6
     - +0.8
   * - ``tsb_lane.shift.fast.sdc``
     - ``tsb_lane_1250``
     - FF
     - 242.1
     - 245.6
     - -3.5
     - 9.5
     - 9.2
     - +0.4
   * - ``tsb_lane.func_1125.slow.sdc``
     - ``tsb_lane``
     - SS
     - 42.3
     - 42.7
     - -0.4
     - 15.4
     - 14.6
     - +0.8
   * - ``tsb_lane.func_1125.fast.sdc``
     - ``tsb_lane``
     - FF
     - 82.8
     - 83.2
     - -0.4
     - 9.9
     - 9.8
     - +0.2
   * - ``tsb_lane.shift.slow.sdc``
     - ``tsb_lane``
     - SS
     - 78.0
     - 85.9
     - -7.9
     - 15.4
     - 14.6
     - +0.8
   * - ``tsb_lane.shift.fast.sdc``
     - ``tsb_lane``
     - FF
     - 242.1
     - 245.6
     - -3.5
     - 9.5
     - 9.2
     - +0.4
   * - ``tsb.func_1250.slow.sdc``
     - ``tsb_1250``
     - SS
     - 7.6
     - 7.5
     - +0.1
     - 25.7
     - 25.2
     - +0.5
   * - ``tsb.func_1250.fast.sdc``
     - ``tsb_1250``
     - FF
     - 43.5
     - 43.3
     - +0.2
     - 8.7
     - 6.5
     - +2.2
   * - ``tsb.shift.slow.sdc``
     - ``tsb_1250``
     - SS
     - 1,902.6
     - 1,902.5
     - +0.1
     - 25.7
     - 25.2
     - +0.5
   * - ``tsb.shift.fast.sdc``
     - ``tsb_1250``
     - FF
     - 1,938.5
     - 1,938.3
     - +0.2
     - 8.7
     - 6.5
     - +2.2
   * - ``tsb.func_1125.slow.sdc``
     - ``tsb``
     - SS
     - 29.1
     - 29.0
     - +0.1
     - 25.7
     - 25.2
     - +0.5
   * - ``tsb.func_1125.fast.sdc``
     - ``tsb``
     - FF
     - 65.0
     - 64.8
     - +0.2
     - 8.7
     - 6.5
     - +2.2
   * - ``tsb.shift.slow.sdc``
     - ``tsb``
     - SS
     - 1,902.6
     - 1,902.5
     - +0.1
     - 25.7
     - 25.2
     - +0.5
   * - ``tsb.shift.fast.sdc``
     - ``tsb``
     - FF
     - 1,938.5
     - 1,938.3
     - +0.2
     - 8.7
     - 6.5
     - +2.2

Every file read cleanly. The differences are those of the two sessions, not
of the numbers in the files.

- Sign-off extracts its own parasitics and times in its own timer, while the
  check reads the hand-off SPEF, which the layout flow extracted, in the
  router's timer. The lane's largest difference (shift, SS) is, as in
  releases 1.0 and 1.4, on an elastic buffer crossing that only
  ``set_max_delay 400 -ignore_clock_latency`` bounds, so no resolved number
  touches it. In run 38 the worst such path ends at ``u_elastic.word[10]`` in
  both sessions, with 78.0 ps of slack in the check and 85.9 ps at sign-off.
- The top's hold slack reads 0.5 ps (SS) and 2.2 ps (FF) more in the check
  than at sign-off. At FF both give the same path, from
  ``u_pretrig.scatter[17]`` to ``wd_in[17]`` of an SRAM. The project's flat
  timing reads sign-off's own netlists and parasitics and gives 6.4 ps
  there, against 6.5 ps at sign-off, so the hand-off SPEF, not the
  constraints, gives the difference.
- In one-off sessions of the check with sign-off's own netlist and
  parasitics (``build/signoff/tsb_lane/layout`` and ``parasitics``) on the
  layout of 06073b2, which release 1.0 keeps for the lane, the lane's files
  gave 8.2, 79.4, 79.2 and 242.2 ps of setup and 23.3 and 1.9 ps of hold, so
  most of what remained there was the timers' delay calculation.
- The two timers pick different registers nearest the mean (at the lane at
  SS, ``u_align.history[392]`` at sign-off, whose mean ``core_clk`` arrival
  is 149.9 ps, and ``u_align.data[4]`` here, 151.0 ps midway), which moves a
  port budget by about 1 ps.

We saw the sessions fail on bad input with the cases in
``tests/cases/handoff/``, each given as ``HANDOFF_CHECK_EDITS`` to
``make handoff-check``. ``unmatched.sdc`` sets a delay on a port
(``cfg_strobe``) that neither level has, and ``helper.sdc`` calls
``at_mean_arrival``. Both runs stopped at the first session (the lane in
``func`` at SS) with make's exit status 2, the first on the unmatched port and
the second on the unknown command.

Scan chains
-----------

The block has 24 scan chains, and the tester shifts all of them together
through ``scan_in[23:0]`` and ``scan_out[23:0]`` at 100 MHz in shift mode.
Chain 5k+i of the block is chain i of lane k, and no flop of the top lies
between the block's ports and the lane's. Chains 20 to 23 hold the top's
own flops. Every chain holds one clock and starts with its falling-edge
flops, so it shifts in as many cycles as it has flops. With the unload of
each pattern overlapped with the load of the next, a pattern takes as many
shift cycles as the longest chain that it shifts.

The lengths below were counted on the routed databases of run 38, from each
scan input port along the SI and QN pins (``scripts/plan/chain_lengths.tcl``
through ``scripts/plan/release_figures.sh``). They agree with the walk of
sign-off's final netlists in ``make check-scan`` (run 38), whose bench then
shifted a pattern through every chain with every bit right. The spare flops
(48 a lane, 36 at the top) are on no chain.

.. list-table::
   :header-rows: 1
   :widths: 26 18 34 22

   * - Chains
     - Block's chains
     - Flops per chain
     - Shift cycles per pattern
   * - each lane's ``rx_clk`` chain
     - 5k
     - 473
     - 473
   * - each lane's ``core_clk`` chains
     - 5k+1 to 5k+4
     - 1,010, 1,007, 1,038, 1,037
     - 1,038
   * - the top's own ``core_clk`` chains
     - 20 to 23
     - 848, 835, 839, 865
     - 865
   * - the whole block at its ports
     - 0 to 23
     - 21,647 flops in all
     - 1,038

A pattern therefore takes 1,038 shift cycles, 10.38 µs at 100 MHz, set by
the lanes' chain 5k+3. The chains of one clock are balanced by the rule in
the *Ayagoz-TSB plan* (section "Chain balance"). Their mean is 1,023 flops in
the lane and 846.8 at the top, and the scan check holds every chain within
20 flops of the mean of its clock. The furthest is the top's chain 23,
18.2 flops over. Revision B's chains, which kept each clock leaf whole, ran
from 826 to 1,148 flops in the lane and took 1,148 cycles a pattern, so a
pattern is now 110 cycles (9.6%) shorter.

Capture table
-------------

The capture table gives, for each lane, each line and each corner, the slack
of the link capture against the ±70 ps window and the clock arrival at the
capture flop. ``make check-capture`` writes it to
``build/checks/capture_table.rst`` from flat timing of the routed hierarchy in
functional mode at SS and FF at 1,250 MHz, and into
``build/checks_1125/capture_table.rst`` at 1,125 MHz with
``CHECK_GRADE=1125``. ``make handoff`` runs it at both grades and copies the
tables into the hand-off as ``capture_table_1250.rst`` and
``capture_table_1125.rst``. At a release they are also copied into ``runs/``
with the run that they belong to.

The table has one section for each lane and corner (``u_lane0 at SS`` and so
on), and two rows for each of the 24 data lines and the frame line, one for
the rising-edge and one for the falling-edge capture flop. After them come
the worst setup and hold window slack of each lane and corner in each of the
three driving-cell cases below, with the balance, and the arrival shifts of
the two extra cases.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Column
     - Contents
   * - Line
     - the lane's port, ``rx_data[0]`` to ``rx_data[23]`` or ``rx_frame``,
       which is the block's ``rx_data<k>[n]`` or ``rx_frame<k>`` for lane k
   * - Edge
     - ``rise`` or ``fall``, the ``rx_clk`` edge that the flop captures on
   * - Capture flop
     - the flop's instance inside the lane
   * - Clock early / late (ps)
     - the arrival of the capturing edge at the flop, with the early and late
       OCV derates, counted from the ideal edge at the
       ``BUFx4_ASAP7_75t_L`` that the constraints put on the ``rx_clk<k>``
       port
   * - Setup (ps), Hold (ps)
     - window slacks, the SDC slack plus 25 ps

The SDC's input delays (``-max 295`` and ``-min 105`` at 1,250 MHz,
``-max 318`` and ``-min 127`` at 1,125 MHz) already hold the 25 ps target,
so a window slack of 25 ps is a timer slack of zero. Every window slack must
be at least 25 ps at both corners. The spread of the late clock values over a
lane's 50 rows is its capture skew. A line above the first table names the
netlists that were timed, and the table holds only for that layout.

Each ``rx_clk<k>`` port has its own buffer at the top, of the lines' port
buffers' flavour, beside their buffers in the channel or margin, so the clock
carries the lines' detour to the lane. The tables of run 44 were timed on
sign-off's netlists and parasitics of revision D.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure (ps)
     - 1,250 MHz, SS
     - 1,250 MHz, FF
     - 1,125 MHz, SS
     - 1,125 MHz, FF
   * - worst setup window slack
     - 59.9
     - 91.2
     - 81.4
     - 112.7
   * - worst hold window slack
     - 64.3
     - 80.0
     - 86.3
     - 102.0
   * - capture skew, each lane
     - 4.4
     - 4.6
     - 4.4
     - 4.6

The driving cell at the pins moves the capture, since the
``BUFx4_ASAP7_75t_L`` of the constraints delays the capturing edge at SS by
about 14 ps at the clock pin and about 8 ps on a line. The check therefore
times the capture in three cases:

* signed-off: the driving cell on the clock and the lines, as the
  constraints have it;
* no clock cell: no driving cell on the ``rx_clk`` ports, the worst case for
  setup;
* no line cell: no driving cell on the ``rx_data`` and ``rx_frame`` ports,
  the worst case for hold.

The timer keeps a driving cell once it is set, and a later ``set_drive`` or
``set_input_transition`` on the port is ignored. Each extra case is
therefore a short functional session of its own, which leaves its ports out
of ``set_driving_cell`` while the constraints are read. Without the clock
cell the late clock arrival at the capture flops drops by 30.8 ps at SS and
15.0 ps at FF. Without the line cells the early data arrival drops by 9.1
to 9.7 ps at SS and 4.3 to 4.5 ps at FF. The check fails if an extra case
moves those arrivals by less than 1 ps at any capture flop, since the cell
was then not removed.

Every window slack must be at least 25 ps in all three cases, at both
corners and both grades. In the signed-off case at SS at 1,250 MHz, each
lane's worst setup and worst hold window slack must also lie within 20 ps
of each other, so that the capture edge sits near the middle of the eye.
``make check-capture-faults`` shows each bound failing on its own: the
link lines 15 ps early against their clock break the balance, and 50 ps
more clock uncertainty on the link clocks breaks the floor. Run 36's layout
with its lines 34 ps early, which balances it at about 67 ps of setup and
hold at SS, passes every bound. With each fault input added it fails only
that input's bound: the balance at 29.4 to 30.8 ps with hold no lower than
44.0 ps, or the floor at 16.7 ps with a balance of 0.8 ps at most.

Run 44's worst window slacks in ps, setup / hold, over the four lanes:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Case
     - 1,250 MHz, SS
     - 1,250 MHz, FF
     - 1,125 MHz, SS
     - 1,125 MHz, FF
   * - signed-off
     - 59.9 / 64.3
     - 91.2 / 80.0
     - 81.4 / 86.3
     - 112.7 / 102.0
   * - no clock cell
     - 47.5 / 77.5
     - 85.5 / 86.0
     - 68.9 / 99.5
     - 107.0 / 108.0
   * - no line cell
     - 65.9 / 58.7
     - 94.5 / 76.9
     - 87.4 / 80.7
     - 116.0 / 98.9

The lanes' balance at SS at 1,250 MHz is 3.5 to 6.2 ps. Release 2.0 (run 36)
had 32.7 / 100.8 ps in the signed-off case at 1,250 MHz and SS, 9.5 ps of
setup without the clock cell, and a balance of 67.2 to 68.6 ps. A chip whose
link clock driver is stronger or weaker than a ``BUFx4_ASAP7_75t_L`` lies
between the signed-off and the no clock cell case, and keeps at least 25 ps
in both.

Power and IR drop
-----------------

The specification allows 3% of static IR drop on each rail. Because a lane
cell sees the top grid's drop at its lane's supply pins and its own lane's
drop on top of it, the limit is shared between the levels.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Level
     - Limit
     - At 0.7 V
     - Measured from
   * - Lane
     - 1.0%
     - 7 mV
     - the lane's M5 supply pins
   * - Top
     - 2.0%
     - 14 mV
     - the block's M7 supply pins
   * - Block
     - 3.0%
     - 21 mV
     - the block's M7 supply pins

The drop of the chip's own grid up to the M7 pins is not in these figures and
comes on top. In the top's analysis each lane's supply pins are loaded with
the power of the lane's sustained-workload run. The SRAMs draw what their
Liberty views give with the workload's activity, so their share is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (sign-off, TT)
     - 1,250 MHz
     - Goal
     - 1,125 MHz
     - Goal
   * - lane power (run 36)
     - 11.25 mW
     - 11.5 mW
     - 10.14 mW
     - 10.4 mW
   * - block power (run 36)
     - 171.6 mW
     - 175 mW
     - 154.7 mW
     - 158 mW
   * - SRAMs in the block power (12 ``fakeram_256x64``, 2
       ``fakeregfile_64x64``)
     - 55.8 mW
     -
     - 50.4 mW
     -
   * - lane static IR drop, worst rail (run 36)
     - 0.35%, 2.44 mV
     - 1.0%
     - 0.31%, 2.19 mV
     - 1.0%
   * - top static IR drop, worst rail (run 36)
     - 1.68%, 11.8 mV
     - 2.0%
     - 1.52%, 10.6 mV
     - 2.0%

Each top configuration names the lane's sign-off of its own grade, so the
1,250 MHz top counts each lane at 11.25 mW. The sign-off sets each lane's
power on the lane instance, and its analysis draws it at the lane's 12 M5
straps of each rail. On each rail the top grid takes 16.07 mA from every lane
through the 180 vias on those straps, which is the lane's 11.25 mW at 0.7 V.
The sources are the block's 27 M7 pin straps, which run over the whole
height of the core, and the analysis holds every node on them at the supply.
A lane's current therefore only reaches the M7 straps beside it.

The figures below come from the sign-off's own voltage files of run 42
(``make ir-report``), and the comparison from two runs of the top's IR
check alone at 1,250 MHz that differ only in the lanes' power, one with the
1,250 MHz lane report and one with the 1,125 MHz report (``make ir-lanes``,
run 42).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (run 44)
     - 1,250 MHz, lanes at 11.25 mW
     - 1,250 MHz, lanes at 10.14 mW
     - 1,125 MHz
   * - worst drop, VDD
     - 11.789 mV (1.6841%)
     - 11.789 mV (1.6841%)
     - 10.626 mV (1.5180%)
   * - worst drop, VSS
     - 11.546 mV (1.6494%)
     - 11.546 mV (1.6494%)
     - 10.407 mV (1.4867%)
   * - worst lane supply node, VDD
     - 8.082 mV (u_lane2)
     - 7.284 mV (u_lane2)
     - 7.284 mV (u_lane2)
   * - worst lane supply node, VSS
     - 8.759 mV (u_lane2)
     - 7.894 mV (u_lane2)
     - 7.894 mV (u_lane2)

The worst node of both rails is the record SRAM ``u_records.u_sram_low``,
which lies 25 µm north of the lanes, 4.4 to 4.8 µm from the nearest M7 strap.
Its figure comes from the top's own power and does not move with the lanes'
power: with the lanes at 10.14 mW in place of 11.25 mW it read the same 11.789 mV (1.6841%) on VDD, and of the 53,685 VDD nodes the 4,424 that moved by 1 µV or more lie no further north than 81.5 µm (87.8 µm on VSS), against the lanes' north edge at 84.78 µm. The largest move outside the lanes was 110 µV. The drop at the lanes' supply nodes does follow their
power. A lane cell sees at most 8.76 mV from the top at its supply node and
2.44 mV from its own grid, 1.60% in all at 1,250 MHz. The 1,125 MHz top reads
1.52% because its own power falls with the clock, the record SRAM's with
it.

Crosstalk
---------

Crosstalk is not checked at either level. The router's crosstalk cures are
turned off in both, because no limit of the specification asks for them,
and the sign-off's timer takes the coupling capacitance of its extraction as
capacitance to ground. No delta delay or glitch is analysed. The hand-off
SPEF keeps the coupling capacitance, so the chip's own analysis can use it.

The top's long nets cross the lanes and SRAMs on M6 and M7, just below the
M8 and M9 wires that the chip may route over the block. The table gives the
longest such net in revision C's layout (run 38), which the root buffer of
the ``core_clk`` tree drives, and the longest data net, one write data bit of
four pre-trigger SRAMs. That data net also has the most wire over the lanes
and SRAMs of any net. The slews are at SS, with the slow libraries, the
routed top's SPEF and the lanes' slow views (``scripts/plan/over_blocks.tcl``
through ``scripts/plan/release_figures.sh``). The slews do not depend on the
grade.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 22 22

   * - Net
     - Routed (µm)
     - Over lanes / SRAMs (µm)
     - Layers over them (µm)
     - Driver
     - Worst slew at a sink (ps)
   * - ``clknet_0_core_clk``
     - 232.9
     - 46.4 / 0
     - M6 37.9, M7 8.5
     - ``clkbuf_0_core_clk`` (``BUFx24_ASAP7_75t_L``)
     - 59.1, at ``clkbuf_leaf_0_core_clk/A``
   * - ``_04983_``
     - 208.7
     - 99.4 / 75.9
     - M6 102.0, M7 73.2
     - ``_11309_`` (``INVx4_ASAP7_75t_R``)
     - 217.4, at ``wd_in[10]`` of ``u_pretrig.g_bank[0].g_macro[0]``

Both nets meet their slew limits at sign-off (run 34), where the worst slew
of the top at SS is 277.2 ps against 320 ps. In revision B (run 18) the
longest clock and data nets over the lanes and SRAMs were 242.8 and 143.7 µm
long, with 63.8 and 180.6 ps of slew.
