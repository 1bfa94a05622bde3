Ayagoz-TSB integration notes
============================

Ayagoz-TSB is the trigger and time-stamp bridge of one oscilloscope channel,
and the chip places four of them, one for each input channel. Each copy is one
hard block (``tsb``) of 291.6 x 149.04 µm in ASAP7. It contains four hardened
lane partitions (``tsb_lane``), which capture the four ADC links along the
south edge, and the top's own logic with 14 SRAM macros. The block runs on
``core_clk`` at 1.125 GHz and on the four forwarded link clocks.

These notes are for the chip team. What is seen at the ports and registers is
in the *Ayagoz-TSB interface specification*, and the floorplan and budgets are
derived in the *Ayagoz-TSB plan*.

Hand-off
--------

``make handoff`` collects the hand-off in ``build/handoff/``. It takes the
routed layouts as they stand in ``build/`` and builds only what is missing.
The block's own abstract and timing models are written from the routed top,
in one session a corner, with the lanes read through their views.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``tsb/tsb.gds``
     - layout of the block, with the lane layout merged in four times
   * - ``tsb/tsb.lef``
     - abstract of the block
   * - ``tsb/tsb_slow.lib``, ``tsb_typical.lib``, ``tsb_fast.lib``
     - timing models of the block at the kit's SS, TT and FF corners
   * - ``tsb/tsb.v``
     - routed netlist of the top, with ``u_lane0`` to ``u_lane3`` and the
       SRAMs as instances
   * - ``tsb/tsb.spef``
     - parasitics of the top's own nets
   * - ``tsb_lane/tsb_lane.gds``, ``.lef``, ``_slow.lib``,
       ``_typical.lib``, ``_fast.lib``, ``.v``, ``.spef``
     - the same views of the lane partition
   * - ``constraints/``
     - SDC of both modes for both levels, with every project file that they
       source
   * - ``SHA256SUMS``
     - checksums of all the files above

The timing models are written in functional mode (``scan_en`` held low). The
clock ports have no driving cell in them, and each model starts at the
block's clock pins and carries the clock trees inside as clock tree paths.
Shift-mode timing at the chip needs the netlists and parasitics. The kit has
one set of extraction rules, so one SPEF file serves every corner.

The SRAMs (``fakeram_256x64`` twelve times and ``fakeregfile_64x64`` twice)
have no layout in the kit. They are empty cells in ``tsb.gds`` and black boxes
in our DRC and LVS, so their layouts must be supplied at the chip's merge.
Their timing views are typical only, and we derate them by 10% at every
corner. Every figure that depends on them is an estimate.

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
M7 straps, 0.288 µm wide, 28 of each at a pitch of 10.8 µm, running over the
whole height of the core. M7 is the top layer of the block. The abstract
blocks M1 to M7 over the whole outline, so the chip reaches the straps from
M8 and can route over the block on M8 and M9. Note that the straps start
9 nm below the south edge, and the abstract's obstructions 23 nm below it.

Inside, each lane has its own grid with its supply pins on M5 straps, which
the top's M6 straps join.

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
     - 888.9 ps, 10 ns in shift
     - one tree from the north pin to the four lanes and the top's flops
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded with link k
     - 888.9 ps (DDR), 10 ns in shift
     - none in the top, since the pin drops straight onto lane k's pin,
       where the lane's own tree starts

The specification limits the ``core_clk`` insertion to 595 ps from the
block's pin. The cap lets the chip balance this block against its neighbours
on the same PLL (the other three channel blocks and the acquisition memory
controller). The timing models carry the block's insertion as clock tree
paths, which the chip's tree can be balanced against. We planned 300 ps for
the top's trunk and 150 ps for a lane's tree, which leaves 145 ps.

The skew limit is a window of 100 ps over every ``core_clk`` sink of the
block. It was shared out before the lanes were hardened:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Share of the ``core_clk`` window
     - ps
   * - Inside one lane
     - 40
   * - Between the four lane clock pins
     - 10
   * - Top flops and SRAM clock pins, on either side of the lanes' window
     - 25 + 25
   * - Whole block
     - 100

For each ``rx_clk<k>`` the limits are 30 ps over the lane's 50 capture flops
and 80 ps over the rest of its domain. The link clocks share the PLL's
reference with ``core_clk`` at an unknown phase, so they are asynchronous to
it and to each other. They meet ``core_clk`` only in the lanes' elastic
buffers, and the chip needs no crossing constraint of its own for them.

Port budgets
------------

Every port is registered at its pin, except ``rec_ready``, which drives the
load enable of the record output register. The external delays are the
specification's. Each counts from the mean ``core_clk`` arrival at the
block's port registers, and the sign-off check holds every port register
within 44 ps of that mean. The chip's side of a path has the external delay,
provided that the chip's own clock arrives with that mean.

.. list-table::
   :header-rows: 1
   :widths: 38 8 18 36

   * - Ports
     - Dir
     - Clock
     - External delay (ps)
   * - ``cmd_data[31:0]``, ``cmd_valid``
     - in
     - ``core_clk``
     - 400
   * - ``cmd_ready``
     - out
     - ``core_clk``
     - 400
   * - ``rec_data[127:0]``, ``rec_valid``
     - out
     - ``core_clk``
     - 400
   * - ``rec_ready``
     - in
     - ``core_clk``
     - 400
   * - ``smp_data[191:0]``, ``smp_trig``
     - out
     - ``core_clk``
     - 355
   * - ``trig_out``
     - out
     - ``core_clk``
     - 445
   * - ``rx_data<k>[23:0]``, ``rx_frame<k>``
     - in
     - ``rx_clk<k>``, both edges
     - center-aligned with a 444.4 ps UI, ±70 ps of data-to-clock skew at
       the pins
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - ``core_clk``, or ``rx_clk<k>`` for chain 5k
     - a fifth of the period, 2,000 in shift
   * - ``core_rst_n``, ``rx_rst_n<k>``
     - in
     - none
     - asynchronous

Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driving them, and outputs with
5 fF of load. A weaker driver or a larger load must be checked with the
timing models. The link lines are timed at the pins against the ±70 ps
window, so any skew that the chip's wiring adds between a link's clock and
its lines must come out of that window. Scan chain 5k belongs to
``rx_clk<k>``, and its input is launched on the falling edge.

Resets
------

Each reset is asserted asynchronously at its pin and released through a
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
   * - ``func``
     - all five clocks at 888.9 ps, ``scan_en`` held at 0
     - ``tsb.func.sdc``
     - ``tsb_lane.func.sdc``
   * - ``shift``
     - all five clocks at 10 ns, ``scan_en`` held at 1, every reset held
       inactive
     - ``tsb.shift.sdc``
     - ``tsb_lane.shift.sdc``

Both modes take 25 ps of setup and 8 ps of hold uncertainty and a 5% OCV
derate (``clocks.sdc``). The files source each other by paths relative to the
project root, so they are read from ``build/handoff/``. They also source the
sign-off command's SDC helper at its installed path, which defines
``at_mean_arrival``. It is not part of the hand-off, and the chip needs it, or
a procedure of that name, to read the files.

- ``at_mean_arrival`` measures the mean arrival over the built clock tree
  only where ``::clock_tree_built`` is set to 1 before ``read_sdc``. Without
  it the port delays count from the clock port, which is right only before
  the tree is built.
- Flat timing of the whole block reads the top's SPEF and the lane's SPEF
  once for each lane (``read_spef -path u_lane<k>``), and ``crossings.sdc``
  after the top's mode file, since the top's files leave the lanes' domain
  crossings to the lanes.
- ``tsb.flow.sdc`` and ``tsb_lane.flow.sdc`` are for the layout only. They
  leave ``scan_en`` free so that repair sees the gated registers in shift.
  ``tsb.views.sdc`` and ``tsb_lane.views.sdc`` wrote the timing models. None
  of them is part of the hand-off.

Capture table
-------------

The capture table gives, for each lane, each line and each corner, the slack
of the link capture against the ±70 ps window and the clock arrival at the
capture flop. ``make check-capture`` writes it to
``build/checks/capture_table.rst`` from flat timing of the routed hierarchy in
functional mode at SS and FF. At a release it is copied into ``runs/`` with
the run that it belongs to.

The table has one section for each lane and corner (``u_lane0 at SS`` and so
on), and two rows for each of the 24 data lines and the frame line, one for
the rising-edge and one for the falling-edge capture flop.

- *Clock early / late* is the arrival of the capturing edge at the flop,
  counted from the ``rx_clk<k>`` pin, with the early and late OCV derates.
  The spread of the late values over a lane's 50 rows is its capture skew.
- *Setup* and *hold* are window slacks, the SDC slack plus 25 ps. The SDC's
  input delays (``-max 318``, ``-min 127``) already hold the 25 ps target, so
  a window slack of 25 ps is a timer slack of zero.
- Every window slack must be at least 25 ps at both corners.

A line above the first table names the netlists that were timed, and the
table holds only for that layout.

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
the power of the lane's sustained-workload run, and the SRAMs are taken at
4 mW (256x64) and 2 mW (64x64), 52 mW in all.

Status
------

What has been measured against each target, and what is not yet signed off,
is in the README's table of targets.
