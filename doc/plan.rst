Ayagoz-TSB plan
===============

Ayagoz-TSB is the trigger and time-stamp bridge of one oscilloscope channel.
Four ADC dies, interleaved in time, each send 4.5 GS/s of 12-bit samples over a
source-synchronous DDR link. The block captures the four links in four lane
partitions, aligns and corrects them, rebuilds the 18 GS/s stream in time
order, delays it by 1,024 core cycles for the acquisition memory, and runs two
hysteresis trigger engines. Each trigger gives a pulse and a time-stamped
record. The block is built in ASAP7 with a core clock of 1.125 GHz (888.9 ps).

What is seen at the ports and registers is specified in the *Ayagoz-TSB
interface specification* and is not repeated here. Timing figures are for the
slow corner (SS, 0.63 V, 100 °C) with 5% OCV unless another corner is named.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
   * - Lane partition, hardened
     - ``tsb_lane``
     - ``u_lane0`` to ``u_lane3`` in ``tsb``
     - ``core_clk``, ``rx_clk``
   * - Top
     - ``tsb``
     - one
     - ``core_clk``, ``rx_clk0`` to ``rx_clk3``

- Each level has a design description and a sign-off configuration.
- SDC clock names are the names of their source ports in both modes. The
  modes are ``func`` and ``shift``.
- Lane k carries link k and is placed k-th from the west. The four lanes are
  one GDS, placed in R0.
- ``DESKEW_DEPTH`` sizes the lane. It is set in the lane's RTL (16 to 40
  accepted, 40 as built), and the instances take no parameter override.

Data flow
---------

Each link has 24 data lines and a frame line at 2.25 Gb/s, a UI of 444.4 ps.
One ``rx_clk`` cycle brings 2 UI x 24 lines = 48 bits, which is four 12-bit
samples of one die (4.5 GS/s x 888.9 ps = 4 samples). The four lanes together
deliver 16 samples a core cycle, and 16 / 888.9 ps = 18 GS/s. The core and
link clocks come from the same PLL reference, so they share one frequency at an
unknown but fixed phase.

Lane pipeline
~~~~~~~~~~~~~

The lane has one module per unit.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``lane_capture``
     - rx_clk
     - 25 rising-edge and 25 falling-edge capture flops (the lane's 50 capture
       flops), placed behind their pins
   * - ``lane_elastic``
     - rx_clk and core_clk
     - 8 entries of 50 bits, 4-bit Gray pointers with 2-flop synchronizers.
       Reading starts at a synchronized fill of 2. Each side's reset is
       synchronized into the other, and both pointers stay at 0 with the read
       side invalid while either side is in reset.
   * - ``lane_align``
     - core_clk
     - bit slip of 0 to 7 UI on each of the 25 lines, word framing from the
       frame line, training against one PRBS-7 generator locked to the frame
       mark, a 16-bit error counter on each line, slip search during training
   * - ``lane_deskew``
     - core_clk
     - circular buffer of ``DESKEW_DEPTH`` x 49 bits (48 data and valid) with
       clock-gated entries, a delay of up to ``DESKEW_DEPTH`` cycles, and the
       core-cycle count that is latched at each frame mark (``MARK``)
   * - ``lane_correct``
     - core_clk
     - per-die offset add, 16-bit gain multiply and saturation to 12 bits, in
       3 stages
   * - ``lane_compare``
     - core_clk
     - each of the 4 samples against the four thresholds, giving 16 level bits
   * - ``lane_config``
     - core_clk
     - lane registers on the configuration bus

The lane's output register (``sample_data``, ``sample_level``,
``sample_valid``) is cycle 0 of the trigger latency. The PRBS checker is
locked to the frame mark because every delayed copy of a PRBS-7 sequence is
itself a PRBS-7 sequence, so a checker that seeds itself from its line
accepts any slip.

A lane restart can move the lane's delay by one core cycle while its
``DESKEW`` stays the same. The lane therefore holds ``sample_valid`` low after
a restart until ``DESKEW`` is written again. The count behind ``MARK`` runs
from 0 to 126 in all four lanes from the same reset, so software can compare
the lanes' marks directly. Marks are 127 cycles apart, well beyond the deskew
range of 40 cycles (35.6 ns), so the latest lane is unambiguous. The
register-level rules are in the *Ayagoz-TSB interface specification*, sections
"Deskew" and "Resets".

At the built value the deskew line holds 40 x 49 = 1,960 flops, the largest
group in the lane. Each cycle of ``DESKEW_DEPTH`` adds 49 scan flops, about
18 µm² of cells. The first synthesis at 32 gave 16,820 cells. Even at 40 the
lane has 17,240, short of the 22,000 estimate, so the depth is set to the top
of its range and the shortfall is reported rather than filled.

Top pipeline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``tsb_reorder``
     - lane-to-phase map into time order, 16 samples x (12 data + 4 level
       bits) = 256 bits, registered. The word is valid only when all four
       lanes' ``sample_valid`` are high.
   * - ``tsb_trigger``
     - crossing detection and the armed state of engines A (thresholds 0 and
       1) and B (thresholds 2 and 3), the four modes, holdoff, and one trigger
       per word at the earliest qualified crossing. An invalid word fires
       nothing and disarms both engines and the A-then-B qualification.
   * - ``tsb_interp``
     - pipelined restoring divider for the 8-bit fraction, one result a
       cycle
   * - ``tsb_timestamp``
     - 64-bit core-cycle counter in 16-bit segments with look-ahead carry
       flags, which a load computes from the loaded value
   * - ``tsb_pretrig``
     - pre-trigger line of 1,024 cycles in 12 single-port SRAMs
   * - ``tsb_records``
     - 128-bit record queue in two two-port SRAMs (64 entries), output skid
       buffer, lost-record counter, and a separate register for the read
       response, which goes out ahead of queued records and is not dropped
   * - ``tsb_command``
     - command packet decoder, top registers, configuration bus to the lanes.
       The decoder stalls the next read until the previous response is sent.
   * - ``tsb_reset``
     - reset synchronizer for ``core_rst_n`` and a registered reset tree to
       the top units and the lanes

Trigger latency
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - 0
     - lane output register
   * - 1
     - reorder register
   * - 2
     - engine armed state and fire vectors
   * - 3
     - qualification, holdoff and earliest-crossing select
   * - 4
     - ``trig_out`` and ``smp_trig`` registers at their pins

The specification's bound is 8 cycles, so we use 4 and keep 4 for wire
pipelining. A register added on the sample path for wire length must be
matched on the marker path, to keep ``smp_trig`` exactly 1,024 cycles ahead of
its word on ``smp_data`` (*Ayagoz-TSB interface specification*, section
"Trigger timing").

The armed state is the one loop that cannot be pipelined. It is a first-order
recurrence over the 16 samples of a word, with the previous word's last state
as its input, and it has the form of a carry chain. We compute it as a parallel
prefix in log2(16) = 4 levels of AND-OR, then merge the carry in and form the
fire vector. That is about 6 gate levels between the reorder register and the
engine register, well inside the flop-to-flop budget below.

Elastic buffer margins
~~~~~~~~~~~~~~~~~~~~~~

Each side sees the other's pointer through two flops at an unknown phase, so
its copy lags by 2 to 3 cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Entries
   * - Depth
     - 8
   * - Synchronized fill at the start of reading
     - 2
   * - True fill at the start, 2 + (2 to 3)
     - 4 to 5
   * - Room towards full, 8 - 5
     - 3
   * - Margin towards empty, 4 - 1 (one entry is being read)
     - 3

Reads and writes then run at the same rate, so the fill stays at 4 to 5 at any
fixed phase. Starting at a synchronized fill of 4 instead would give a true fill
of 6 to 7 and leave 1 or 2 entries towards full.

Note that the write side counts the fill with a read pointer that is 2 to 3
cycles old, so its count reads up to 3 above the true fill, and reaches 8 at a
true fill of 5. The read side's count reads low by the same lag. The overflow
and underflow flags must allow for it, or they will be set in normal operation
at some phases.

The pointers cross with at most 400 ps of skew between their bits, less than
one period, so a sample sees at most one Gray bit changing. Because the
synchronizers may resolve differently from one start to the next, the lane's
delay can differ by one core cycle after a restart, which is why the lane
holds ``sample_valid`` low until ``DESKEW`` is rewritten.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (µm)
     - Wrapper
     - Power for IR
   * - Pre-trigger line
     - ``fakeram_256x64``, single port, 1-cycle read
     - 12
     - 16.72 x 42.0
     - ``tsb_sram_sp``
     - 4 mW
   * - Record queue
     - ``fakeregfile_64x64``, two port, both clocks ``core_clk``
     - 2
     - 8.36 x 28.0
     - ``tsb_sram_tp``
     - 2 mW

The kit's models of both macros cannot be used as they stand. The single-port
model ORs its writes, and the two-port model has the wrong ports. We write our
own models and name them in the sign-off configuration of the top. Both macros
have a typical timing view only, so they are derated by 10%, and each figure
that depends on them is an estimate. Neither has a GDS, so both are black boxes
in DRC and LVS.

Pre-trigger organization
~~~~~~~~~~~~~~~~~~~~~~~~

The line must hold 1,024 words of 192 bits, which is 196,608 bits, and the
twelve macros hold exactly 12 x 256 x 64 = 196,608 bits.

- The macros form two banks of six. A bank row is 384 bits, two consecutive
  192-bit words, called a pair.
- Pair k uses bank k[0] and row k[8:1]. Two banks of 256 rows hold 512 pairs,
  which is 1,024 cycles.
- Each pair has a two-cycle slot. In its first cycle the bank of pair k is read
  (the pair written 512 slots earlier), and in its second cycle the new pair is
  written there. No macro sees two accesses in one cycle.
- Macro j of a bank holds bits [64j+63:64j] of its row. Output slice s
  (``smp_data[64s+63:64s]``) therefore comes only from macros s and s+3 of
  either bank, four macros in all, and the floorplan places them as one slice
  under that slice's pins.

The record queue stores the two 64-bit halves of each 128-bit record side by
side in the two macros, 64 entries deep.

SRAM timing
~~~~~~~~~~~

- Read data leaves the macro 218 ps after the clock, 240 ps with the 10%
  derate. It is registered beside the macro, which leaves 888.9 - 25 - 240 =
  624 ps for the wire and the register's setup.
- The macro inputs need 50 ps of hold, 55 ps after the derate, at all corners.
  The 12 x 74 + 2 x 142 = 1,172 inputs were estimated at about five hold
  buffers each, some 5,860 cells or 340 µm². The routed top has 942 hold
  buffers ahead of SRAM inputs, in chains on 257 of the 1,172 inputs (see
  "Measured cell counts").

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
   * - ``core_clk``
     - chip PLL
     - 888.9 ps
     - 10 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - forwarded with link k
     - 888.9 ps, DDR capture
     - 10 ns

- Clock uncertainty is 25 ps for setup and 8 ps for hold, in both modes.
- Domains cross only inside ``lane_elastic``. Every crossing path has
  ``set_max_delay 400 -ignore_clock_latency`` and ``set_false_path -hold``,
  which keeps the skew between Gray pointer bits under 400 ps.
- ``core_rst_n`` is asserted asynchronously at its port, synchronized once in
  ``tsb_reset``, and reaches each lane's ``core_rst_n`` through the registered
  tree as a synchronous reset.
- ``rx_rst_n0`` to ``rx_rst_n3`` go to the lanes' ``rx_rst_n`` and are
  synchronized there in the ``rx_clk`` domain.
- Datapath flops have a synchronous reset or none, because no ASAP7 scan flop
  has an asynchronous reset.

The effect of each reset alone, its minimum length and the rule that no port
accepts a transfer in reset are given in the *Ayagoz-TSB interface
specification*, section "Resets".

Shift mode holds ``scan_en`` at 1 and the resets inactive by case analysis.
The clock gates (``ICGx1``) take ``scan_en`` on their test enable. In the flow's
timer an ICG whose test enable is held at 1 passes no clock edge, so the
gated flops would be untimed and their shift hold left unrepaired. The flow
therefore leaves ``scan_en`` free during repair, and only the sign-off
constraints of shift mode hold it.

Floorplan
---------

Utilization at each level is the level's standard cells and SRAMs over its core
area. At the top the partitions are left out of both. The outline is a 2:1
rectangle with the four lanes in a row along the south edge, starting at 58% in
the lanes and 52% at the top.

Die outline
~~~~~~~~~~~

The first estimate comes from the expected cell counts, about 22,000 cells a
lane and 14,000 in the top.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Arithmetic
   * - Lane cells
     - 22,000 x 0.125 µm² = 2,750 µm²
   * - Lane core at 58%
     - 2,750 / 0.58 = 4,741 µm², taken as 62 x 77 µm = 4,774 µm²
   * - Top flops
     - 3,800 scan flops x 0.3645 µm² (1.35 x 0.27 µm) = 1,385 µm²
   * - Top other cells
     - 10,200 x 0.070 µm² = 715 µm²
   * - Top cells
     - 1,385 + 715 = 2,100 µm²
   * - SRAMs
     - 12 x 16.72 x 42.0 + 2 x 8.36 x 28.0 = 8,427 + 468 = 8,895 µm²
   * - Top core at 52%
     - (2,100 + 8,895) / 0.52 = 21,144 µm²
   * - Die
     - 4 x 4,774 + 21,144 = 40,240 µm²
   * - Outline at 2:1
     - sqrt(40,240 / 2) = 141.8 µm high, 283.7 µm wide

We take the outline as 283.5 x 141.8 µm (40,200 µm²), which agrees within
rounding.

The top has a larger share of flops than a lane (3,800 of 14,000 cells), so it
is sized with that split. At the lane's average of 0.125 µm² a cell it would
come out at 1,750 µm². A top core sized from that, (1,750 + 8,895) / 0.52 =
20,471 µm², would start at (2,100 + 8,895) / 20,471 = 54% once the real cells
are placed. The same split of 0.3645 µm² a flop and 0.070 µm² for other cells
puts a lane at about 4,100 flops, of which the deskew line holds 1,568.

The estimate is replaced by the measured area of the first synthesis, with the
same utilizations and the same 2:1 shape.

.. list-table::
   :header-rows: 1

   * - Basis
     - Lane cells (µm²)
     - Lane core (µm)
     - Top cells (µm²)
     - Top core (µm²)
     - Die (µm)
   * - First estimate
     - 2,750
     - 62 x 77
     - 2,100
     - 21,144
     - 283.5 x 141.8
   * - Measured, floorplan of the release run (commit 06073b2)
     - 3,068
     - 64.152 x 82.62
     - 1,937
     - 20,864
     - 291.6 x 149.04

The estimate leaves out the SRAM hold buffers (about 340 µm² as estimated,
some 80 µm² as built). In cells the design was planned at 4 x 22,000 + 14,000 =
102,000 placed cells before hold repair, and about 108,000 after it.

The measured row comes from the floorplan of the release run. The lane has
17,240 cells at synthesis with ``DESKEW_DEPTH`` at 40, the largest accepted
value, and 20,540 once placed and routed with its scan, clock and hold
buffers. The top's own logic has 9,508 and 17,612. So the die holds 99,772
placed cells, close to the planned 102,000, although the lane's synthesized
logic is smaller than its 22,000 estimate. The width is set by the SRAM row
(six pairs of 41.44 µm and the record pair of 24.72 µm), which needs 286.3 µm,
and the height by the top's area at 52% beside the lanes. The lanes sit 8.208
µm apart.

Measured cell counts
~~~~~~~~~~~~~~~~~~~~

The routed databases of the release run hold 3,300 more cells than synthesis
gives in each lane and 8,104 more at the top, and the repair steps of the
layout account for all of them. In the lane, 541 of the 17,240 cells of
synthesis are removed or rebuilt and 3,841 are added, most of them hold
buffers (1,718) and setup repair (268 buffers and 841 rebuilt gates). At the
top, timing-driven placement and design repair add 5,922 buffers against the
limits of slew, load, fanout and wire length, next to 1,305 hold buffers and
495 port buffers.

The SRAM inputs need far fewer hold buffers than the five an input of "SRAM
timing". Of the top's 1,305 hold buffers, 942 lie on paths into SRAM inputs,
in chains on 257 of the 1,172 inputs, and all 1,305 take 112 µm². The larger
hold cost is in the lanes, where 1,612 of each lane's 1,718 hold buffers sit
on scan paths between neighbouring flops, 6,448 on the die. The counts below
are those of ``runs/cell_breakdown.rst``, which ``make cell-breakdown`` wrote
from the routed databases of the release run. No level has latches.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells
     - Lane
     - Top
     - Die
     - Die area (µm²)
   * - Synthesis
     - 17,240
     - 9,508
     - 78,468
     -
   * - Combinational logic
     - 12,094
     - 6,161
     - 54,537
     - 5,821.3
   * - Flops, scan flops and synchronizers
     - 4,565
     - 3,339
     - 21,599
     - 7,889.2
   * - Clock gates
     - 40
     - 0
     - 160
     - 42.0
   * - Clock buffers
     - 271
     - 158
     - 1,242
     - 230.8
   * - Port buffers
     - 148
     - 495
     - 1,087
     - 88.0
   * - Placement repair buffers
     - 575
     - 3,748
     - 6,048
     - 551.7
   * - Design repair buffers
     - 0
     - 2,174
     - 2,174
     - 180.7
   * - Setup repair buffers
     - 268
     - 0
     - 1,072
     - 73.7
   * - Setup repair, rebuilt gates
     - 841
     - 2
     - 3,366
     - 288.0
   * - Hold buffers
     - 1,718
     - 1,305
     - 8,177
     - 627.1
   * - Tie cells
     - 20
     - 230
     - 310
     - 13.6
   * - Placed
     - 20,540
     - 17,612
     - 99,772
     - 15,805.9
   * - Taps
     - 920
     - 6,570
     - 10,250
     - 298.9

The die column counts four lanes and the top's own cells.

Placement
~~~~~~~~~

- The lanes sit flush with the south edge with 8 µm channels between them
  (at most 10 µm is allowed).
  Each lane's link pins are on the lane's segment of the edge.
- Lane data runs north. The capture row lies along the south edge, followed by
  the elastic buffer, alignment, deskew, correction and compares, with the
  output register along the north edge.
- The SRAMs form one row above the lanes, in three output slices of four
  macros. The macros of a pair face each other (R0 and MY) across an 8 µm pin
  channel that holds their gather and scatter flops.
- A strip between the lanes and the SRAMs holds the reorder and the trigger
  logic, with the trigger logic at the die centre under ``trig_out``.
- The north strip holds the port flops. The two-port SRAMs sit at the east end
  under the record ports, and the command decoder at the west end.

The rows fit the estimated outline as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Row
     - Arithmetic
   * - Lanes
     - 4 x 62 + 3 x 8 = 272 µm of 283.5 µm, 5.7 µm left at each end
   * - SRAM row
     - 12 x 16.72 + 6 x 8 = 248.6 µm, and 265.4 µm with the two-port SRAMs
       side by side (16.7 µm), leaving 18 µm for gaps and halos
   * - Height
     - 77 + 42 = 119 µm of 141.8 µm, leaving 22.8 µm for the reorder and
       trigger strip and the north port strip

The lane row and the SRAM row fix a die width of at least 272 µm whatever the
measured cell area, which at 2:1 is a die of about 272 x 136 µm
(37,000 µm²). A smaller measured area leaves the outline at that floor.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Room
   * - Top, south
     - ``rx_clk<k>``, ``rx_data<k>[23:0]``, ``rx_frame<k>``, ``rx_rst_n<k>``
       in lane k's segment, with the clock at its centre
     - 27 pins on 62 µm, 2.3 µm pitch
   * - Top, north
     - ``smp_data`` and ``smp_trig`` (slice s above SRAM slice s),
       ``cmd_*`` at the west end, ``rec_*`` at the east end, ``trig_out`` at
       the die centre with ``core_clk`` and ``core_rst_n`` beside it
     - 193 + 34 + 130 + 3 = 360 pins on 283.5 µm, 0.79 µm on average
   * - Top, west
     - scan ports of lanes 0 and 1 and of top chains 20 and 21
     - 24 pins
   * - Top, east
     - scan ports of lanes 2 and 3 and of top chains 22 and 23
     - 24 pins
   * - Lane, south
     - ``rx_clk`` at the centre, ``rx_rst_n``, ``rx_data[23:0]``, ``rx_frame``
     - 27 pins on 62 µm
   * - Lane, north
     - every other lane port
     - 153 pins on 62 µm, 0.41 µm pitch

Note that the 130 record pins would need a pitch of 0.13 µm to stay above the
16.7 µm of the two-port SRAMs. They spread west along the north strip beyond
the macros instead, where the record output register sits in any case.

Partitions route on M1 to M5 with their supply pins on M5 straps. The top routes
on M1 to M7 and joins the lanes from M6. North and south pins are on vertical
layers, west and east pins on horizontal ones.

Timing budgets
--------------

Flop to flop
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 888.9
   * - Setup uncertainty
     - -25
   * - Clock-to-Q and setup, about
     - -70
   * - Left for logic and wire
     - 793.9, about 790
   * - After the 5% late derate, 793.9 / 1.05
     - 756, about 750

Across the lane boundary
~~~~~~~~~~~~~~~~~~~~~~~~

Paths from the lane outputs to the reorder, and the configuration bus, also
carry the whole skew window of 100 ps.

- 888.9 - 25 - 100 - 70 = 693.9 ps, and 693.9 / 1.05 = 661 ps of logic and
  wire.
- The lane's constraints give the lane 150 ps of the 763.9 ps from launch edge
  to capture edge (its port register, the port buffer and up to 44 ps of port
  register skew), and the top the other 614 ps. At the lane's core-side pins
  this is an input and output delay of 888.9 - 25 - 150 = 714 ps from the mean
  ``core_clk`` arrival.

Note that the 661 ps holds only if the 100 ps window is taken from derated
arrivals (late launch against early capture). Taken from nominal arrivals,
the 5% derate on the unshared clock paths costs up to 0.05 x (450 + 450) =
45 ps more where the branches part near the root, and the budget falls to
(693.9 - 45) / 1.05 = 618 ps. The clock script therefore reports the window
from derated arrivals.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. The
sign-off check holds those registers within 5% of the period of that mean,
0.05 x 888.9 = 44 ps. The port flops sit at their pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Inside, 888.9 - 25 - delay (ps)
   * - ``cmd_data``, ``cmd_valid``, ``rec_ready`` (inputs)
     - 400
     - 464, less the setup
   * - ``cmd_ready``, ``rec_data``, ``rec_valid``
     - 400
     - 464
   * - ``smp_data``, ``smp_trig``
     - 355
     - 509
   * - ``trig_out``
     - 445
     - 419
   * - scan ports, shift mode
     - 2,000
     - 7,975

A port register that lies 44 ps early (input) or late (output) keeps 420 ps at
an external delay of 400 ps. Inputs are driven by ``BUFx4_ASAP7_75t_L``, and
outputs carry 5 fF.

``rec_ready`` is the one port with logic behind its pin. It drives the load
enable of the record output register, which loads when ``rec_valid`` is low or
``rec_ready`` is high. A sender that only saw a registered ready would either
repeat or lose a record. The enable reaches 128 data flops and ``rec_valid``,
and the same condition moves the next record forward from the skid buffer or
the response register. For 129 loads at a fanout of 4 the tree needs 4 buffer
levels (4^3 = 64 < 129 <= 4^4), and with the OR and the 2:1 select at each flop
that is about 6 gate delays and the wire along the record pins. It must fit in
464 ps less the setup, 442 ps of nominal delay after the derate.

The command input has a two-entry skid buffer, so ``cmd_ready`` comes from a
flop like the other outputs.

ADC capture
~~~~~~~~~~~

The links are center-aligned, and the ADC and package allow ±70 ps of data to
clock skew at the pins.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - UI
     - 444.4
   * - Data valid either side of each edge, 444.4 / 2 - 70
     - ±152.2
   * - Data settles after the opposite edge, 444.4 - 152.2
     - 292.2
   * - ``-max`` with the 25 ps slack target, 292.2 + 25 = 317.2, rounded up
     - 318
   * - Data holds after the edge, less the 25 ps target, 152.2 - 25 = 127.2,
       rounded down
     - 127

The SDC uses the opposite-edge form with ``-max 318`` and ``-min 127`` on
both clock edges (``-clock_fall -add_delay``), counted against the pin rather
than the mean register arrival. Both roundings tighten the check, so a sign-off
slack of zero means at least 25 ps of margin at the ±70 ps window, which is the
specification's target.

Note that the timer also applies the clock uncertainty to these paths. Zero
slack therefore leaves 50 ps on the setup side and 33 ps on the hold side
beyond the window, and the target is met with room.

For a capture flop with data delay d from its pin and clock arrival c from the
``rx_clk`` pin, the setup and hold checks reduce to two bounds on d - c.

- d - c <= 444.4 - 318 - 25 - t_setup = 101.4 - t_setup for setup,
- d - c >= t_hold + 8 - 127 = t_hold - 119 for hold.

The clock arrival must track the data path, so the rx tree is kept short and
data lines get matched delay only where hold needs it.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``core_clk`` insertion
     - ps
   * - Top trunk, clock pin to the lane clock pins, about
     - 300
   * - Lane tree, lane clock pin to the lane's flops, about
     - 150
   * - Insertion to a lane flop
     - 450
   * - Limit
     - 595
   * - Headroom
     - 145

One skew window of 100 ps covers every core sink of the die. It is shared out
before the lane is hardened, because the lane's tree cannot be changed
afterwards.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - ``core_clk`` skew
     - ps
   * - Inside a lane
     - 40
   * - Between the four lane clock pins
     - 10
   * - Window of all lane flops, 40 + 10
     - 50
   * - Top flops and SRAM clock pins, either side of the lanes' window
     - 25 + 25
   * - Whole die, 25 + 50 + 25
     - 100
   * - Port registers, either side of their mean
     - 44

A rule that only asked for each top sink to lie within 100 ps of some lane
flop would pass lane flops at 430 to 470 ps with top sinks at 370 to 530 ps, a
spread of 160 ps. The shares above avoid that.

For ``rx_clk`` the limits are 30 ps over a lane's 50 capture flops and 80 ps
over the rest of the lane's rx domain.

- The 30 ps is the spread of c between lines in the capture rule above, which
  the data delays must follow.
- The rest of the domain is mainly the elastic buffer's write side. Paths from
  the falling-edge capture flops to the first rising-edge flops behind them
  have half a period, 444.4 - 25 - 80 - 70 = 269 ps, or 257 ps after the
  derate, for the wire from the capture row.

Clock-path slew
^^^^^^^^^^^^^^^

The sign-off bar is 60 ps at clock pins at the typical corner. We carry it to
the slow corner by the ratio of the tree buffers' output slews at the two
corners, taken from the Liberty of each buffer that the trees may use, at the
load that gives 60 ps at the typical corner and a 40 ps input slew. The rising
edge is the slower one for every buffer, so it sets the ratio. The table is
printed by ``scripts/clock_slew_limit.py`` from the LVT buffer libraries.

=======================  =========  ======  ======  =====
Cell                     Load (fF)  TT ps   SS ps   Ratio
=======================  =========  ======  ======  =====
BUFx4_ASAP7_75t_L             28.9    60.0    91.1  1.519
BUFx6f_ASAP7_75t_L            43.9    60.0    91.0  1.516
BUFx8_ASAP7_75t_L             54.3    60.0    89.3  1.488
BUFx10_ASAP7_75t_L            66.7    60.0    88.6  1.477
BUFx12_ASAP7_75t_L            76.2    60.0    87.5  1.458
BUFx12f_ASAP7_75t_L           77.5    60.0    87.3  1.455
BUFx16f_ASAP7_75t_L           93.9    60.0    85.0  1.416
BUFx24_ASAP7_75t_L           109.5    60.0    80.2  1.336
=======================  =========  ======  ======  =====

We take the least ratio, 1.336, so the limit is 80 ps. It is set with
``set_max_transition -clock_path`` in the functional and shift constraints of
both levels, and it holds at every corner, where the faster corners have room.
It binds every pin of every clock tree: buffer inputs, clock gates, flop clock
pins and the SRAM clock pins, which hang on the top's register leaves and load
them like some forty flops each. The flow's own constraints do not carry it,
since the trees meet it as built.

Power
-----

Static IR drop is shared between the levels, because a lane cell sees the top
grid's drop at its lane's supply pins and the lane grid's drop on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - At 0.7 V
     - Grid
   * - Lane
     - 1.0%
     - 7 mV
     - M1 and M2 rails, straps up to M5, supply pins on the M5 straps
   * - Top
     - 2.0%
     - 14 mV
     - grid up to M7 with its supply pins on M7, joined to the lanes from M6
   * - Sum
     - 3.0%
     - 21 mV
     - the specification's limit per rail

The top gets the larger share because its grid carries the current of the
whole die, the lanes' included, from its M7 pins. A lane grid carries only its
own current over the short distance to its M5 straps.

- The SRAMs are taken at 4 mW (256x64) and 2 mW (64x64), 12 x 4 + 2 x 2 =
  52 mW in all.
- Cell power comes from the activity of the sustained-workload run.
- The lanes hold 82,160 of the 99,772 placed cells. In the top's IR analysis
  each lane's supply pins are loaded with the power measured in the lane's
  sustained-workload run, which the analysis takes from the lane's own
  sign-off report.

Scan
----

Every chain holds one clock domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Domain
     - Top ports
   * - Lane k
     - 0
     - ``rx_clk``, falling-edge flops at the head
     - ``scan_in[5k]``, ``scan_out[5k]``
   * - Lane k
     - 1 to 4
     - ``core_clk``
     - ``scan_in[5k+4:5k+1]``, ``scan_out[5k+4:5k+1]``
   * - Top
     - 20 to 23
     - ``core_clk``
     - ``scan_in[23:20]``, ``scan_out[23:20]``

- Scan ports are declared at both RTL levels, with the outputs tied low until
  the chains are stitched.
- Flops are swapped to SDFH or SDFL after the floorplan and stitched by
  location after the first global placement.
- Shift runs at 100 MHz on all five clocks. The scan ports have 2 ns, a fifth
  of the 10 ns period.
- A lane's chain 0 holds the 50 capture flops and the 400 buffer bits with
  their pointers, close to 470 flops. The top's 3,800 flops make chains of about
  950, so one load takes about 950 shift cycles (9.5 µs).

Chain balance
~~~~~~~~~~~~~

Since revision B each clock leaf goes whole to one chain after the tree is
built, and the chains of one clock came out unequal. In run 18 the lane's
``core_clk`` chains hold 826 to 1,148 flops against a mean of 1,023, and the
top's chains 774 to 915 against 847. All 24 chains shift together, so a
pattern takes 1,148 shift cycles where equal chains would take 1,023. The
lane's chains, not the top's, set the load. The chains do not change in this
release, and the next full layout balances them by the rule below.

- Before stitching, the scan flops of each clock are counted, and each chain
  of that clock takes the mean as its target (1,023 in the lane and 847 at
  the top with run 18's flops). The lane's ``rx_clk`` chain is alone in its
  clock and keeps all of its flops.
- After the tree, each leaf still goes whole to the chain that holds most of
  its flops. Then, while a chain is more than 20 flops over its target, it
  gives its leaf nearest to a neighbouring chain below target to that chain.
  Where no whole leaf fits, the leaf at the boundary is split between the
  two chains. A chain more than 20 flops under its target takes a leaf from
  a neighbour above target in the same way. Where no neighbour stands on the
  other side of the target, the leaf goes to the neighbour on the way to the
  nearest chain that does, which passes a leaf on in turn.
- Every chain must end within 20 flops of its target, so that a pattern
  takes at most 1,043 shift cycles. The scan check, which walks the chains
  of the final netlists, is given that bound. The reorder and the check
  read it from the setting ``SCAN_CHAIN_TOLERANCE`` of each level.

The bound is about one leaf of the lane, whose 210 ``core_clk`` leaves hold
7 to 38 flops (19 at the median) in run 18. The top's 97 leaves hold 11 to 55
flops (37), so splits are more likely there. A split adds one hop between two leaves, at most three
for each clock, and such a hop may need a hold buffer.

Moving leaves between chains costs wire. In the trial layouts of the release
1.3 record (*Release 1.3: revision B*, "Trial layouts"), the lane with its
chains walked by leaf came to 85,689 µm of wire against 81,804 µm without the
walk, while placement still followed the old course. Stitching after
placement brought it back to 83,608 µm in the trial and to 82,910 µm in run
18, against the goal of 83,747 µm. Balancing run 18's lane moves about 200
flops between neighbouring chains, and the layout is kept only if the lane's
wire still meets its goal, which run 18 met by 837 µm.

Vt
--

.. list-table::
   :header-rows: 1

   * - Flavour
     - Use
     - Limit
   * - LVT
     - main flavour, flops and clock trees
     - none
   * - SLVT
     - only on paths that need it
     - 28% of the cells
   * - RVT
     - hold buffers
     - none

Release 1.1 ECO
---------------

Release 1.1 widens ``HOLDOFF`` from 16 to 32 bits. The lanes do not change,
and the top is changed as an ECO on the routed 1.0 database, so that every
other cell, wire and clock branch stays as signed off.

The 1.0 RTL, constraints and scripts stay in place. The change is the patch in
``eco/``, which ``make`` applies to a copy of the tree and synthesizes with the
same script. ``flow/eco/patch_cones.py`` (in release 1.2's tree) then compares the two synthesized
netlists register by register: a register has changed when its next-state
logic reads a new register, or when random values on the shared registers and
ports (64 rounds of 64 patterns, half of them biased to ones or zeros) give it
another value. The final equivalence proofs decide the matter, so a register
that the comparison misses makes those proofs fail.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Why
   * - ``u_command.holdoff[31:16]``
     - 16 new
     - the field's new bits
   * - ``u_trigger.holdoff_reg[31:16]``
     - 16 new
     - the copy beside the trigger logic
   * - ``u_trigger.remaining[31:16]``
     - 16 new
     - the holdoff count
   * - ``u_command.response_data[31:16]``
     - 16 changed
     - a read of index 0x02 returns bits 31:16
   * - ``u_trigger.blocked``
     - 1 changed
     - the count is 32 bits wide

Estimate
~~~~~~~~

We estimate the ECO's size from the cone analysis and from what the layout
added to the top's own logic in release 1.0.

- The new netlist's fan-in cones of the 65 registers hold 343 cells. With the
  48 new flops, 391 cells are copied into the database.
- The old cones of the 17 changed registers hold 185 cells, and 84 of them
  feed no other register, port or macro, so they go.
- In release 1.0 the layout added 7,724 cells (hold, setup, placement,
  design and port repair) to the 9,508 of synthesis, 0.81 for each
  (runs/cell_breakdown.rst). We take the same share for the new cells and for
  the repair cells that stood on the removed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal (bound)
     - Reasoning
   * - ``cells_added``
     - 710
     - at most 890
     - 391 copied cells and 0.81 repair cells for each
   * - ``cells_removed``
     - 150
     - at most 225
     - 84 dead cells and 0.81 repair cells for each
   * - ``cells_moved``
     - 0
     - 0
     - every 1.0 cell is locked while the new ones are placed
   * - ``nets_rerouted``
     - 2,100
     - at most 3,200
     - about 1,050 nets whose pins change (one output net a new cell, about
       200 register outputs that gain loads, and the nets of removed cells),
       and as many neighbours that the router moves aside

The bounds give 25% over the estimate for the cells added and 50% for the
other figures, since the repair share is the least certain part.

Placement
~~~~~~~~~

Each new cell starts at the mean place of the placed cells that share its
nets, in passes, so that a cone gathers between the registers that it joins.
Only the new cells are then legalized, with every 1.0 cell locked and the fill
cells within 3 µm of a new cell taken out.

- The new ``holdoff[31:16]`` bits and the changed ``response_data`` cones sit
  in ``u_command``'s part of the band at y = 86 to 99 µm, between its staging
  registers and the response registers (x = 188 to 242 µm), east of
  ``holdoff[15:0]``.
- The new ``holdoff_reg`` and ``remaining`` bits sit in the same band beside
  their lower bits in ``u_trigger`` (x = 140 to 190 µm), where the decrement
  and the comparison for ``blocked`` read them.
- Each new flop takes the nearest leaf of the register tree that clocks no
  SRAM, the scan enable of the nearest scan flop, and a place in the chain
  just ahead of the nearest chain flop.

Revision B
----------

Revision B is a new layout of both levels from the release 1.1 function,
built to remove the overhead that the release 1.2 layouts carry, and to leave
spare cells for metal-only changes. The RTL, the floorplan's arrangement and
the clock structure do not change. The figures below come from the release 1.2
build (``make signoff`` of ``a8deb64``) unless marked. The scripts in
``scripts/plan/`` give them again from such a build (``top_overhead.sh`` for
the top, ``scan_hops.tcl`` for the lane's scan hops and ``power_classes.tcl``
for power by class).

Top repair buffers
~~~~~~~~~~~~~~~~~~

The top's own logic is 9,689 cells after synthesis. Placement and design
repair add 5,922 buffers (3,748 at timing-driven placement, 2,174 at global
route), 509 µm² or a fifth of the top's placed area. We followed each buffer's
net back to its synthesized driver and on to its sinks.

.. list-table::
   :header-rows: 1

   * - Nets (driver to sinks)
     - Placement buffers
     - Design buffers
     - Net length, median (µm)
   * - pre-trigger scatter to SRAM inputs (data, some address)
     - 739
     - 507
     - 92
   * - command unit internal
     - 449
     - 359
     - 67 to 82
   * - SRAM read data to the pre-trigger gather
     - 368
     - 116
     - 43
   * - lane outputs to the command unit, reorder and other lanes' neighbours
     - 470
     - 629
     - 109 to 137
   * - pre-trigger internal
     - 279
     - 79
     - 40 to 90
   * - trigger, records, interpolator and the rest
     - 1,443
     - 484
     - 19 to 27
   * - all
     - 3,748
     - 2,174
     - 67 and 77

The design repair buffers are named by the limit that made them: 2,071 for
slew and load, 100 for wire length and 3 for long wires. No fanout limit and
no margin on slew or capacitance is set. The log of the global-route step
gives the cause of the slew repairs: 1,714 nets "into or over blocks that need
sharper edges", which is the router's own cure against crosstalk and answers
no limit of the specification. At placement, we took the placement buffers out
again and timed the restored nets. 2,261 of the 3,748 stand on nets that break
no limit (timing-driven buffering), 1,003 on nets that break the 320 ps slew
limit, and 53 on nets that break capacitance and slew. Placement estimates
signal wires at the platform's mean of 32.3 Ω/µm, while the long nets routed
mostly on M4 and M6, at about 23 Ω/µm.

- **Fix.** We turn the crosstalk cures off for both levels. The sign-off still
  holds every net to its slew, capacitance and fanout limits.
- **Estimate.** The 2,071 slew buffers of global route go, except for about a
  tenth on nets that break the slew limit on their own. At placement the
  timing-driven buffering shrinks with them, since the cures' sharper edges
  were also priced there. We keep the 1,056 buffers on nets that break a limit
  and a third of the 2,261 timing-driven ones: about 1,800 placement buffers
  and 200 design buffers, against 5,922.
- The wire estimate is not changed. A lower resistance would remove more
  timing-driven buffers, but it would also move the lane's and top's timing
  away from the sign-off's, which now agree within 3 ps.

Placing the top's units along the data flow, or duplicating registers, is
not needed for these nets: the lane and SRAM nets are long because of the
floorplan, which stays, and they meet their limits with a few buffers.

Lane scan-hop hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~

1,604 of the lane's 1,718 hold buffers sit on scan hops, the QN to SI wire
between two neighbouring flops of a chain. 1,583 of the lane's 4,560 hops
carry one or two. We timed every hop at FF on the sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Item at FF (ps)
     - Median buffered hop
   * - clock-to-QN of ``SDFHx1`` (LVT), early derate 0.95
     - 30.1
   * - hop wire
     - 0.1
   * - SI hold of ``SDFHx1``
     - 6.3
   * - hold uncertainty
     - 8.0
   * - capture minus launch clock arrival, after common-path credit
     - 8.9
   * - slack without the buffer
     - 7.2
   * - ``HOLD_SLACK_MARGIN``
     - 10

Every buffered hop joins two flops on different clock leaves. On the 2,156
hops within one leaf the arrival difference is 0.4 ps, and none of them has a
buffer. Between leaves the difference is 4 to 13 ps (10th to 90th
percentile), most of it the 5% derate on the branches that the two flops do
not share. The chains are stitched by place before the tree exists, so 2,404
hops cross leaves.

- **Fix.** Global placement no longer sees the chains: they are stitched by
  place after it, so that the scan wires pull no flop along the snake. After
  the tree is built, each leaf goes whole to the chain that held most of its
  flops, and each chain is walked again from its first flop, nearest flop
  next, where a hop to another leaf costs 4 µm more. Every chain keeps its
  ports, its clock and its falling-edge flops first, so the chains of a
  clock come out unequal by a few leaves. No lockup latch is needed: every
  chain stays in one clock, and the skew between leaves is far below a shift
  cycle.
- **Estimate.** Of the 1,583 buffered hops, 1,288 need no buffer at a margin of
  4 ps even on different leaves. With fewer hops across leaves and that
  margin, we expect about 400 hold buffers in the lane, against 1,718.
- Walking the chains by leaf alone, with placement still pulled along the
  old snake, made the lane's wire 1,500 to 3,000 µm longer than the chains'
  own growth, in trial layouts. Stitching after placement repays that.

SRAM input hold buffers
~~~~~~~~~~~~~~~~~~~~~~~

942 of the top's 1,305 hold buffers lead to SRAM inputs, and 770 reach an
SRAM pin through buffers alone (389 on data, 303 on address, 39 each on chip
and write enable). Both SRAM views ask for 50 ps of hold at every pin, 55 ps
with the 10% derate, and the 8 ps uncertainty comes on top. The SRAM clock
pins hang on the register tree beside their flops and arrive 7 to 12 ps after
them once the common path is credited, so the requirement, not skew, is what
the buffers pay for.

- **Fix.** The kit's hold cells ``HB1xp67`` to ``HB4xp67`` were barred with all
  ``xp`` cells. They are freed for repair (synthesis still bars them), so that
  one cell gives the delay that took two or three buffers. At the top the
  smallest, ``HB1xp67``, stays barred: repair took it for 1,009 of 1,365 hold
  cells in a trial layout, two or three to a pin.
- The crosstalk cures below also take out the 507 slew buffers on the scatter
  nets to the SRAMs, whose delay had served hold, so those inputs need hold
  cells of their own.
- Clocking the SRAMs one level higher in the tree was tried, and left the top's
  hold buffers where they were (1,249 in both trial layouts), so the clock
  structure stays as it is.
- **Estimate.** About 1,050 hold buffers on SRAM inputs, and 1,250 at the top in
  all, against 1,305.

Repair margins
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, flow SS / sign-off SS (ps)
     - Hold, flow FF / sign-off FF (ps)
   * - lane
     - 8.6 / 10.2
     - 1.6 / 1.4
   * - top (1.0)
     - 52.5 / 52.0
     - 4.8 / 7.3

The flow's own timing of the routed layout reads within 0.5 ps of the
sign-off for setup, and within 0.2 ps (lane) or 2.4 ps pessimistic (top) for
hold. Routing itself took 8 ps of the lane's 10 ps hold margin and 5 ps of
the top's.

- Hold is repaired once more on the extracted routes, after detailed routing,
  with a margin of 2 ps (``ROUTED_HOLD_MARGIN``). That covers the 0.2 ps by
  which the sign-off can read worse, with room for the flat timing, which read
  hold inside the lane 6 ps better than the lane alone in release 1.2.
- Before routing, ``HOLD_SLACK_MARGIN`` falls to 4 ps in the lane and to 0 at
  the top. It only has to keep the routed repair small, since that repair
  closes what routing takes back, and the flow reads the top's hold 2.4 ps
  worse than the sign-off. In trial layouts the top's margin of 4 ps cost
  about 240 hold cells more than none.
- No setup margin is added: the flow reads setup as the sign-off does.

Spare cells
~~~~~~~~~~~

Each level gets a grid of spare groups over its free core, clear of macros,
the lanes and blockages by 2 µm. A grid point that falls on a macro moves to
the nearest free point within half a pitch, so that the narrow bands and
channels of the top get groups too. A group holds one each of ``NAND2x1``,
``NOR2x1``, ``INVx1``, ``BUFx2``, ``AO22x1`` (the kit has no multiplexer;
``AO22`` with the group's inverter makes one) and the scan flop ``SDFHx1``, all
LVT like the flops, and a ``TIELOx1`` that ties every input, the flop's clock
included, so that the group draws leakage only. A typical metal-only fix needs
a gate or two and perhaps a flop within some 10 µm, which sets the lane's
pitch. The top's free core is a few bands and channels, where a group
stands every 29 µm along them. The floorplan check holds every free point
within 16 µm of a group in the lane and 40 µm at the top
(``SPARE_REACH_UM``).

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells (with ties)
     - Share of placed cells
     - Pitch (µm)
   * - lane
     - 48
     - 336
     - 1.7%
     - 10
   * - top
     - 36
     - 252
     - 2.0%
     - 29

The gates are ``dont_touch``, so that repair leaves them. The flops are not,
since the tree builder stops on a ``dont_touch`` flop. A flop whose clock
is tied is a register without a clock, which the sign-off refuses, so each
spare flop's clock joins ``core_clk`` before the tree is built. Its data
inputs stay tied, and it draws the clock pin's power only, about 1 µW at
the workload. The chains do not take the spare flops.

Power
~~~~~

Power by class from the sign-off's workload activity at TT, in release 1.2
(run 12) and, once built, in revision B (run 17).

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Lane, 1.2
     - Lane, B
     - Top, 1.2 (ECO'd)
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
   * - SRAMs (views and the specification's macro power)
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

The scan-hop hold buffers follow the functional data, since a flop's QN is
both its output and its scan output, but they draw only 0.04 mW a lane. The
top saves most of its 3.87 mW of repair buffers, and the lanes save little
beyond their hold buffers.

- **Estimate.** The top comes to about 153 mW, with about 10.1 mW a lane.
  Run 17 measured 154.3 and 10.17 mW: the top's logic took 0.7 mW back in
  driving the long nets that the buffers had split, and the spare flops'
  clock pins cost 0.07 mW a lane.
- Clock gating is left out of this revision. The lane's 40 clock gates
  already hold its configuration registers, and its remaining flops take new
  samples every cycle. At the top, gating the trigger and record registers
  would save a fraction of the 6 mW of flops for a change of the RTL's units,
  which the estimate does not need.

Goals
~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Estimate
     - Goal
   * - top placement and design repair buffers
     - 5,922
     - 2,000
     - at most 2,100
   * - top hold buffers
     - 1,305
     - 1,250
     - at most 1,300
   * - top ``cell_area_um2``, spares included
     - 2,506.7
     - 2,150
     - at most 2,250
   * - top ``wire_length_um``
     - 194,952
     - 178,000
     - at most 180,000
   * - lane hold buffers
     - 1,718
     - 400
     - at most 500
   * - lane ``cell_area_um2``, spares included
     - 3,339.0
     - 3,270
     - at most 3,300
   * - lane ``wire_length_um``
     - 83,747
     - 83,700
     - at most 83,747
   * - ``power_mw``, lane and top
     - 10.20 and 157.0
     - 10.1 and 153
     - below 10.20 and at most 155
   * - spare cells, lane and top
     - none
     - 336 and 280
     - 1 to 2% of placed cells, on a grid

Release 1.4 ECO
---------------

Release 1.4 changes the outcome of a ``TRAIN`` write that meets the cycle in
which a search writes its result (the specification's "Changes while
running"). The result is dropped, so the slips, ``PHASE`` and ``NOLOCK`` keep
their earlier values, ``TRAINED`` is cleared and the new search starts. The
change is made in metal only, on revision B's routed lane, with its spare
cells. The top is not touched, and all four lanes change together, since
they are placements of one master.

The change
~~~~~~~~~~

In ``lane_config.v`` the slip and ``PHASE`` registers take the search's
result when ``result_write`` is high. Release 1.4 takes it only when
``result_write`` is high and ``train_start`` is low. Every other register,
``NOLOCK`` and ``TRAINED`` included, keeps its logic, since ``train_start``
already wins over the result there.

In the routed lane, synthesis decoded ``result_write`` as one ``AND3`` of the
state register (net ``_06837_``) with one inverter (``_06838_``), and
``train_start`` as an ``OR3`` of the three write flops' outputs followed by
inverters (``_16849_``, ``net839`` and their complements). The loads of the
two ``result_write`` nets feed the slip and ``PHASE`` logic, ``NOLOCK``,
``TRAINED``, and the aligner's ``settle`` and ``frame_check_on``. The
aligner must keep the old signal. Five pins lead only to the slip, ``PHASE``
and ``NOLOCK`` registers, and move to the new signal:

========================  ==========================  ===================
Pin                       Old net                     New net
========================  ==========================  ===================
``_19461_/A``             ``_06837_`` (result write)  ``eco_select``
``_29572_/A2``            ``_06837_``                 ``eco_select``
``_19454_/B``             ``_06838_`` (inverted)      ``eco_select_n``
``_29573_/A2``            ``_06838_``                 ``eco_select_n``
``remap1212/B``           ``_06838_``                 ``eco_select_n``
========================  ==========================  ===================

The new select is ``NOR2(_06838_, _16849_)``, which is ``result_write`` and
not ``train_start``, and an inverter gives its complement. A ``NAND2`` of
``_06837_`` and an inverted ``train_start`` net with the inverter after it
gives the same logic.

``flow/eco/find_change.py`` finds all of this by query rather than by name.
It compares the routed netlist with the patched RTL's synthesis by random
simulation (64 rounds of 64 patterns), which leaves exactly the 76 slip and
``PHASE`` registers different. It then finds the two signals by their
function of the named registers (``eco/train_drop.json``), and keeps every
load whose registers are all in the lane's configuration unit. The routed
netlist with the change made, in either mapping, then equals the patched
netlist at every register and port.

Spares within reach
~~~~~~~~~~~~~~~~~~~

The moved pins lie within 1.5 µm of each other, around (15.3, 35.4) µm in the
lane. Spare group 11 stands at (15.66, 35.91) µm, in the middle of them, and
the next groups are 9 to 10 µm away:

=======  ================  ===================================
Group    Gate at (µm)      Added wire by distance, best choice
=======  ================  ===================================
11       (15.66, 35.91)    11.4 µm (``NOR2`` with ``_16849_``)
3        (6.48, 36.45)     69.4 µm
12       (15.93, 45.90)    71.6 µm
10       (16.90, 25.65)    86.3 µm
=======  ================  ===================================

The ECO script scores every free group and mapping first by the masks that
the rerouted nets touch and then by the added wire, and takes the best. The
``NAND2`` mapping in group 11 adds less wire (7.8 µm), but its input net
``net291`` has ten pins and runs on M2 to M5, so rerouting it changes M5 and
V4 as well. ``_16849_`` has two pins on M2. Two spare cells are used, the
``NOR2`` and the inverter of group 11, and 47 groups and the rest of group 11
stay free.

Timing of the new path
~~~~~~~~~~~~~~~~~~~~~~

The select comes from the state register and from the write flops, both in
the middle of the configuration logic, and ends at the slip and ``PHASE``
flops. The flow's timing of a trial ECO on its own extraction gives, for the
worst path through the spares:

=====  ======  ===========  ==========  =====================
Mode   Corner  Setup slack  Hold slack  Spares' delay (setup)
=====  ======  ===========  ==========  =====================
func   SS      204.3 ps     207.8 ps    48.3 ps
func   FF      531.2 ps     96.6 ps     24.5 ps
shift  SS      9,315.4 ps   207.8 ps    48.3 ps
shift  FF      9,642.3 ps   96.6 ps     24.5 ps
=====  ======  ===========  ==========  =====================

Before the change, the worst setup path through the result write had
296.1 ps of slack at SS. The new paths from the write flops through
``train_start`` and the spares end at the same registers with 204.3 ps, and
the two spares add 48.3 ps to them. Hold only gains, since every path
through the change grows. In shift mode the scan clock's period leaves the
data paths far from their limit. ``make eco-timing`` gives the table, and
the run record gives the sign-off's figures.

Layers and rerouted nets
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO reroutes exactly the nets whose pins change: the two
``result_write`` nets, which lose pins, ``_16849_``, which gains the
``NOR2`` input, the two new nets, and the group's tie net, which loses three
inputs. That makes six nets. The router is given the lane's own layers, M2
to M5. With M2 to M4 only, it moved every wire that crossed M5 near the
change, 1,612 nets in the trial.

The old wires of ``_06837_`` ran up to M4, so M4 and V3 change with it. The
change therefore needs six masks: V1, M2, V2, M3, V3 and M4. Every new
connection to a cell pin lands a V1 via whose M1 landing lies inside the
pin, so the M1 mask does not change, but the sign-off's frozen check counts
each moved V1 via as an M1 change too. Its ``[frozen] layers`` in
``signoff/tsb_lane_eco.toml`` therefore hold V0, V4, M5 and every layer
above, and ``scripts/handoff/eco_masks.py`` compares the start and final GDS
layer by layer, base layers and M1 included, for the hand-off notes.

The four lanes
~~~~~~~~~~~~~~

The top places the four lanes in the same orientation (N), at x = 3.024,
76.464, 149.904 and 223.344 µm. The change sits at the same place in each,
about 19 µm, 92 µm, 166 µm and 239 µm from the die's west edge at y = 35.9 µm.
The lane's pins, outline and LEF keep their shapes, and the top's routing
over the lanes is on M6 and M7, above every changed layer. The top's
database therefore stays as it is, and only its merged GDS takes the new
lane.

Goals
~~~~~

* ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
  are all 0.
* ``nets_rerouted`` is at most 6.
* The top's ``nets_rerouted`` and cell figures are all 0, and every layer is
  held.

Revision C
----------

Revision C is the 1,250 MHz grade: 5 GS/s per ADC die and 20 GS/s per
channel, with ``core_clk`` and the four link clocks at 800.0 ps and a link UI
of 400.0 ps. The function is that of release 1.4, and the ports, pins,
macros, levels and outline do not change. Both levels are laid out again and
closed at 800 ps, and the same layouts are signed off at 888.9 ps as the
1,125 MHz grade. The figures of revision B at 800 ps come from run 26's build
(``make timing-classes CLASSES_BUILD=...``), timed flat with the flow's
extraction.

Budgets at 800 ps
~~~~~~~~~~~~~~~~~

Each class loses its own amount when the period falls by 88.9 ps, since the
external delays scale with the period but the uncertainty, clock-to-Q, setup
and skew window do not.

.. list-table::
   :header-rows: 1

   * - Path class
     - 888.9 ps
     - 800.0 ps
     - Slack lost
   * - Flop to flop, (period - 25 - 70) / 1.05
     - 756
     - 671
     - 88.9
   * - Across the lane boundary, (period - 25 - 100 - 70) / 1.05
     - 661
     - 576
     - 88.9
   * - Command and record ports, period - 25 - external delay
     - 463.9 (delay 400)
     - 415 (delay 360)
     - 48.9
   * - ``smp_data``, ``smp_trig``
     - 508.9 (delay 355)
     - 455 (delay 320)
     - 53.9
   * - ``trig_out``
     - 418.9 (delay 445)
     - 374 (delay 401)
     - 44.9
   * - Half-cycle rx paths, half the period
     - 444.5
     - 400
     - 44.5
   * - ADC capture setup, UI - ``-max``
     - 126.4 (``-max 318``)
     - 105 (``-max 295``)
     - 21.4
   * - ADC capture hold, ``-min``
     - 127
     - 105
     - 22
   * - Crossings (400 ps bound), port registers' window of 5% of the period
     - 400, 44
     - 400, 40
     - 0, 4

The capture delays follow the same derivation as at 888.9 ps: data is valid
200 - 70 = 130 ps either side of each edge, so ``-max`` is 400 - 130 + 25 =
295 ps and ``-min`` is 130 - 25 = 105 ps, both against the pin.

Revision B at 800 ps
~~~~~~~~~~~~~~~~~~~~

Revision B's routed databases, timed flat at 800 ps with the constraints of
the fast grade, fail setup on 333 endpoints, all of them flop to flop, and on
no port, capture or boundary path. Hold at FF stays positive everywhere
(+6.4 ps, a scan input).

.. list-table::
   :header-rows: 1

   * - Class and unit
     - Failing at SS
     - Worst setup (ps)
     - Start of the worst path
   * - Lane correction (partial sums of the gain multiply)
     - 288 (72 a lane)
     - -67.0
     - ``adjusted`` sample and ``gain`` register
   * - Lane alignment (error counters)
     - 28
     - -54.6
     - ``errors``
   * - Lane configuration (``slip``, ``nolock``)
     - 16
     - -49.5
     - ``u_align.mismatch``, ``u_align.aborted``
   * - Top interpolation (divisor)
     - 1
     - -6.7
     - ``u_trigger.trig_before``
   * - Lane deskew, elastic buffer and every other unit
     - 0
     - +5.0 or more
     -
   * - ADC capture (margin folded in)
     - 0
     - +22.2
     -
   * - Ports and lane boundary
     - 0
     - +25 or more
     -

Every failing class is flop to flop, and each path is one that synthesis
mapped for 888.9 ps. Synthesis reads the flow's constraints, so the first
step is to synthesize at 800 ps and let the flow's repair use SLVT and sizing
(1.3% SLVT in revision B against 28% allowed). The RTL changes only if a
class then still fails, which a trial layout of the lane decides before the
top is laid out. The lane output register stays cycle 0 of the trigger
latency.

Lane boundary
~~~~~~~~~~~~~

The lane keeps one share of each boundary path in absolute terms, the same in
both lane configurations, and the top takes the rest of the cycle.

- Configuration bus, core reset and read data: 200 ps. Revision B's flat
  slack on these paths is +567 ps at 888.9 ps, so the top can give them up.
  The lane's delays are 888.9 - 25 - 200 = 663.9 ps and 800 - 25 - 200 =
  575 ps from the mean ``core_clk`` arrival.
- Sample outputs to the reorder: 150 ps, as before, since these are the top's
  tightest boundary paths. The delays are 713.9 and 625 ps.
- The top is timed through the lane's views and flat, so it sees the lane's
  real share. Its own budget on the sample paths is 800 - 25 - 100 - 150 =
  525 ps at 800 ps and 614 ps at 888.9 ps.
- The configuration bus keeps its 1-cycle transfer.

The lane's FF hold of +1.36 ps on the configuration-bus registers came from
input delays with ``-min 0``, as if the top launched at the mean arrival with
no clock-to-Q and no wire. In revision B the earliest arrival at any lane's
core-side inputs at FF is 47.8 ps after the mean ``core_clk`` arrival. The
lane's inputs therefore take a hold credit of ``-min 20`` at both grades, and
``make check-lane-inputs`` holds the top to it at SS and FF in flat timing.
The larger bus share also leaves setup room for hold repair, whose margins
rise to 10 ps before routing and 7 ps after, so that the lane meets the goal
of +5 ps at FF without the credit too.

The ``rec_ready`` tree
~~~~~~~~~~~~~~~~~~~~~~

``rec_ready`` drives the load enable of the record output register (128 data
flops and ``rec_valid``). The tree has the period less the uncertainty, the
external delay, the register's allowance of 5% of the period and its setup,
derated:

- 800 ps: (800 - 25 - 360 - 40 - 30) / 1.05 = 329 ps of nominal delay.
- 888.9 ps: (888.9 - 25 - 400 - 44 - 30) / 1.05 = 371 ps.

The input port buffer comes off both. The release 1.x plan gave 442 ps, which
left out the setup and the register's allowance. The record output register is
a set of port registers, which the clock tree holds within 40 ps of the mean
arrival (the sign-off's port skew), and its flops lie in one row at their pins
on the north edge, with the ``rec_ready`` pin at the east end of that row as
in every release, since the pins do not change. The ``rec_ready`` to record
register paths are read in the sign-off's slack report at both grades.

Estimate and goals
~~~~~~~~~~~~~~~~~~

The estimate starts from revision B's sign-off figures (run 26) and adds what
revision C changes: synthesis at 800 ps, hold margins of 10 and 7 ps in the
lane, balanced chains, and the higher clock.

- Cell area. Synthesis at 800 ps maps the failing classes with faster cells
  of about the same area, and SLVT has the area of LVT. The lane's larger
  hold margins add about 120 hold buffers, some 12 µm². Lane 3,239.6 + 15 =
  3,255 µm², top 2,021.8 + 20 = 2,040 µm².
- Wire. Balancing moves about 200 lane flops between neighbouring chains,
  about 100 µm, and the walk by leaf over the new placement about 1,500 µm
  more (the trial layouts of the chain balance gave 85,173 and 85,280 µm
  at 888.9 ps). Lane 85,000 µm, top 175,000 µm.
- Power. Switching and internal power scale with the clock, and leakage does
  not. At TT leakage is under 1% of the total, so power at 1.25 GHz is about
  1.11 times that at 1.125 GHz. The lane's 10.171 mW becomes 11.3 mW. The
  top counts its four lanes (4 x 11.3 mW), its own logic (154.3 - 4 x 10.17
  - 52 = 61.6 mW at 1.125 GHz, 68.4 mW at 1.25 GHz) and the SRAMs at 4.45
  and 2.23 mW (57.9 mW), 171.5 mW in all. At 1.125 GHz the figures stay
  those of revision B with the hold buffers added, 10.2 and 154.5 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B (run 26)
     - Estimate
     - Goal, both grades unless marked
   * - lane ``cell_area_um2``
     - 3,239.6
     - 3,255
     - at most 3,300
   * - lane ``wire_length_um``
     - 82,910
     - 85,000
     - at most 86,000
   * - lane ``power_mw``
     - 10.171
     - 11.3 (1.25 GHz), 10.2 (1.125 GHz)
     - at most 11.5 and 10.4
   * - top ``cell_area_um2``
     - 2,021.8
     - 2,040
     - at most 2,250
   * - top ``wire_length_um``
     - 173,573
     - 175,000
     - at most 180,000
   * - top ``power_mw``
     - 154.3
     - 171.5 (1.25 GHz), 154.5 (1.125 GHz)
     - at most 175 and 158
   * - FF hold, both modes, both levels
     - +1.36 (lane), +5.9 (top)
     - +8 or more
     - at least +5 ps

Each goal leaves about 1.5 to 2% over the estimate, as revision B's goals
did. The trial layouts of the lane and the top at 800 ps ran beside this
estimate, and their figures are in the release record.

Floorplan and grid
~~~~~~~~~~~~~~~~~~

The outline, the lane segments, the macro places and the pins are those of
revision B. Utilization is measured again at the first placement of each
level, since upsizing and hold repair add area (SLVT cells have the same area
as LVT). The top's static IR drop was 1.52% at 1.125 GHz, so about 1.7% is
expected at 1.25 GHz before any upsizing, against 2.0%. The grid is checked
at the first placement and strengthened in the top's open channels only if
needed.

Scan chains
~~~~~~~~~~~

The chains of one clock are balanced by the rule in "Chain balance" above,
and the scan check is bounded by it. Spare cells stay on the grid of
revision B on both levels, and the hand-off's spare lists are written from
the new layouts.

Revision D
----------

Revision D is a new layout of release 2.0's function, RTL and constraints,
signed off at both grades under the same four configurations. Outline, lane
segments, pins, macro places, clocks, modes and ports do not change. It
centres the link capture in its window, builds the top's flops in LVT as the
Vt rule says, and explains the top's IR drop. The goals stay those of
revision C.

Capture paths of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We timed release 2.0's layouts (run 36) flat at 1,250 MHz, SS and FF, for the
worst setup line (``rx_data0[11]`` into its falling-edge flop) and the worst
hold line (``rx_data2[0]`` into its rising-edge flop), with d the data delay
from the top's ``rx_data`` pin to the flop's D and c the clock arrival from the
``rx_clk`` pin at the flop. At 800 ps the bounds are:

- d - c <= 400 - 295 - 25 - t_setup = 80 - t_setup for setup,
- d - c >= t_hold + 8 - 105 = t_hold - 97 for hold.

The tables below are written by ``make capture-paths`` (``scripts/plan/capture_paths.tcl``) on run 36's build, timed flat on the sign-off's netlists of both levels with their parasitics.

rx_data0[11] into u_capture.fall[11]$_DFF_N_, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Data path d, from ``rx_data0[11]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[11] driving cell               BUFx4_ASAP7_75t_L    driver        8.0        1.8           9.8
input268                                BUFx6f_ASAP7_75t_SL  top          21.7        2.1          33.6
u_lane0/input51                         HB1xp67_ASAP7_75t_L  lane         27.8        0.0          61.5
u_lane0/hold1798                        HB1xp67_ASAP7_75t_R  lane         33.4        0.0          94.9
u_lane0/u_capture.fall[11]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  94.9
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver       13.7        2.2          15.9
u_lane0/capture_buffer_west               BUFx16f_ASAP7_75t_L  lane         30.4        1.2          47.4
u_lane0/u_capture.fall[11]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  47.4
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

==================================  ========
Figure                                    ps
==================================  ========
d                                       94.9
c                                       47.4
d - c                                   47.4
t_setup                                 24.9
bound, d - c <= 80.0 - t_setup          55.1
rule margin                              7.7
SDC slack                                7.7
window slack of the capture check       32.7
d - c from the driver (8.0 - 13.7)      -5.7
d - c from the top (25.6 - 2.2)         23.3
d - c from the lane (61.3 - 31.5)       29.7
==================================  ========

rx_data2[0] into u_capture.rise[0]$_DFF_P_, hold at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Data path d, from ``rx_data2[0]`` to D:

=====================================  ===================  ======  =========  =========  ============
Instance                               Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=====================================  ===================  ======  =========  =========  ============
rx_data2[0] driving cell               BUFx4_ASAP7_75t_L    driver        2.9        0.2           3.1
input314                               BUFx3_ASAP7_75t_SL   top          16.9        0.2          20.2
u_lane2/input49                        HB1xp67_ASAP7_75t_L  lane         22.6        0.0          42.9
u_lane2/u_capture.rise[0]$_DFF_P_ (D)  SDFHx1_ASAP7_75t_L   lane                                  42.9
=====================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk2 rise edge, from ``rx_clk2`` to the clock pin:

=======================================  ===================  ======  =========  =========  ============
Instance                                 Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=======================================  ===================  ======  =========  =========  ============
rx_clk2 driving cell                     BUFx4_ASAP7_75t_L    driver       20.2        3.0          23.2
u_lane2/capture_buffer_west              BUFx16f_ASAP7_75t_L  lane         34.1        2.2          59.6
u_lane2/u_capture.rise[0]$_DFF_P_ (CLK)  SDFHx1_ASAP7_75t_L   lane                                  59.6
=======================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

==================================  ========
Figure                                    ps
==================================  ========
d                                       42.9
c                                       59.6
d - c                                  -16.7
t_hold                                   4.5
bound, d - c >= t_hold - 97.0          -92.5
rule margin                             75.8
SDC slack                               75.8
window slack of the capture check      100.8
d - c from the driver (2.9 - 20.2)     -17.3
d - c from the top (17.3 - 3.0)         14.2
d - c from the lane (22.7 - 36.4)      -13.7
==================================  ========

rx_data0[11] into u_capture.fall[11]$_DFF_N_, setup at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Data path d, from ``rx_data0[11]`` to D:

======================================  ===================  ======  =========  =========  ============
Instance                                Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
======================================  ===================  ======  =========  =========  ============
rx_data0[11] driving cell               BUFx4_ASAP7_75t_L    driver        3.9        1.9           5.8
input268                                BUFx6f_ASAP7_75t_SL  top          11.7        2.0          19.5
u_lane0/input51                         HB1xp67_ASAP7_75t_L  lane         14.9        0.1          34.5
u_lane0/hold1798                        HB1xp67_ASAP7_75t_R  lane         16.1        0.1          50.6
u_lane0/u_capture.fall[11]$_DFF_N_ (D)  SDFLx1_ASAP7_75t_L   lane                                  50.6
======================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk0 fall edge, from ``rx_clk0`` to the clock pin:

========================================  ===================  ======  =========  =========  ============
Instance                                  Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
========================================  ===================  ======  =========  =========  ============
rx_clk0 driving cell                      BUFx4_ASAP7_75t_L    driver        7.4        2.5          10.0
u_lane0/capture_buffer_west               BUFx16f_ASAP7_75t_L  lane         16.7        1.4          28.1
u_lane0/u_capture.fall[11]$_DFF_N_ (CLK)  SDFLx1_ASAP7_75t_L   lane                                  28.1
========================================  ===================  ======  =========  =========  ============

Data arrivals are late (max) and clock arrivals early (min), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 295.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      50.6
c                                      28.1
d - c                                  22.6
t_setup                                14.6
bound, d - c <= 80.0 - t_setup         65.4
rule margin                            42.8
SDC slack                              42.8
window slack of the capture check      67.8
d - c from the driver (3.9 - 7.4)      -3.5
d - c from the top (15.6 - 2.5)        13.1
d - c from the lane (31.1 - 18.1)      13.0
=================================  ========

rx_data2[0] into u_capture.rise[0]$_DFF_P_, hold at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Data path d, from ``rx_data2[0]`` to D:

=====================================  ===================  ======  =========  =========  ============
Instance                               Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=====================================  ===================  ======  =========  =========  ============
rx_data2[0] driving cell               BUFx4_ASAP7_75t_L    driver        1.6        0.2           1.8
input314                               BUFx3_ASAP7_75t_SL   top           9.1        0.2          11.1
u_lane2/input49                        HB1xp67_ASAP7_75t_L  lane         11.9        0.0          23.1
u_lane2/u_capture.rise[0]$_DFF_P_ (D)  SDFHx1_ASAP7_75t_L   lane                                  23.1
=====================================  ===================  ======  =========  =========  ============

Clock path c, rx_clk2 rise edge, from ``rx_clk2`` to the clock pin:

=======================================  ===================  ======  =========  =========  ============
Instance                                 Cell                 Level   Cell (ps)  Wire (ps)  Arrival (ps)
=======================================  ===================  ======  =========  =========  ============
rx_clk2 driving cell                     BUFx4_ASAP7_75t_L    driver        9.8        3.4          13.2
u_lane2/capture_buffer_west              BUFx16f_ASAP7_75t_L  lane         18.5        2.4          34.1
u_lane2/u_capture.rise[0]$_DFF_P_ (CLK)  SDFHx1_ASAP7_75t_L   lane                                  34.1
=======================================  ===================  ======  =========  =========  ============

Data arrivals are early (min) and clock arrivals late (max), with the OCV derates of the
constraints as the timer applies them. Both count from the ideal edge at the
input of the port's driving cell, and the data path after its 105.0 ps input delay.
A wire is counted with the level of the cell that drives it, so the wire
from a top cell over the lane's pin to the lane's first cell counts as the top's.

=================================  ========
Figure                                   ps
=================================  ========
d                                      23.1
c                                      34.1
d - c                                 -11.1
t_hold                                  5.2
bound, d - c >= t_hold - 97.0         -91.8
rule margin                            80.7
SDC slack                              80.7
window slack of the capture check     105.7
d - c from the driver (1.6 - 9.8)      -8.2
d - c from the top (9.5 - 3.4)          6.1
d - c from the lane (12.0 - 20.9)      -8.9
=================================  ========

The rise and fall flops of a line hang on one net, and the capture skew is
2.4 ps, so a shift of d - c moves every setup slack one way and every hold
slack the other. At SS the worst setup line's d - c is 47.4 ps against its
bound of 55.1 ps, and the worst hold line's is -16.7 ps against -92.5 ps.
The top adds 23.3 ps to the setup line's d - c (its port buffer and the M6
wire out to the channel and back), and c has no cell at the top at all. A
shift made on the clock side gains 0.95 ps of setup and loses 1.05 ps of
hold per ps (the derates), so about 34 ps at SS balances the signed-off case
at about 65 ps each, and about 0.6 of that at FF.

Remedy
~~~~~~

The port buffers stay, because sign-off wants one at every switching port.
We took the first remedy of the plan's order. Each ``rx_clk<k>`` port of the
top gets one buffer, placed after global placement at the mean place of the
line buffers east of the clock pin, so it stands in the same channel or margin
and reaches the lane's pin over the lane's edge as the lines do
(``flow/tsb/link_clocks.tcl``). The clock pin lies in the middle of its lane,
31 to 34 µm from the nearest channel, so the clock's wire is as long as the
longest lines' rather than the mean line's. The lines' port buffers are
``BUFx3_ASAP7_75t_SL``. The clock's buffer keeps their flavour, so that it
tracks them over the corners, and the clock tree rule (LVT) yields to the
match here. It takes a larger size, ``BUFx5_ASAP7_75t_SL``, because the
clock pin carries the lane's two capture buffers and its tree root, and a
``BUFx3`` left 86 ps of slew at them at SS, over the 80 ps clock-path limit.
The clock's buffer and the lines' port buffers stay under ``dont_touch``
through every repair, since a line buffer that repair resized (some went to
``BUFx2`` RVT for area) moved its line's capture by up to 10 ps.

The whole rx domain of each lane moves with the buffer, so the lane's own
layout, its sign-off, its half-cycle paths and its skews are those of
revision C. The lane is rebuilt from the same sources and gives the same DEF
as run 36's. The top's shift constraints time ``scan_in[5k]`` from
``u_lane<k>/rx_clk``, which now lies behind the new buffer, so that
reference moves with the clock and the top's shift-mode hold there does not
change. Both were read again in the sign-offs of both grades.

In the trial layouts (run 40), a ``BUFx6f_ASAP7_75t_SL`` on the clock left
the signed-off case at SS at 1,250 MHz at 50.6 to 54.7 ps of setup against
74.6 to 79.8 ps of hold, 20.7 to 27.0 ps apart. Revision C's repair had
upsized most lines' buffers to ``BUFx6f`` for setup, and with the capture
centred they stayed at ``BUFx3``. The clock in that cell gave 66.7 to 70.0 ps
against 60.1 to 64.0 ps, 4.1 to 9.9 ps apart, but failed the clock slew. On that layout with the clock's cell swapped, ``BUFx4f``, ``BUFx5``
(both SLVT) and ``BUFx6f`` (LVT) gave 70.2, 63.0 and 61.5 ps of clock slew at
SS and balances of 3.4 to 9.9, 1.4 to 7.4 and 6.2 to 12.1 ps. Laid out with
``BUFx5``, the top came to 11.2 to 18.5 ps of balance, because repair had
resized some lines' buffers, and with the lines' buffers held as well to 3.1
to 6.8 ps (59.3 ps of setup at the least against 64.2 ps of hold).

Lane clock pins
~~~~~~~~~~~~~~~

The top's tree gives each lane's ``core_clk`` pin a leaf buffer of its own
and balances the pins only within its 20 ps skew bound, while the skew
window ("Clock trees") leaves 10 ps between them. Revision C met it by chance (6.0
ps). The first release run of revision D (run 42) did not: 11.6 ps at SS at
the lanes' first tree cells, with leaf buffers of ``BUFx10``, ``BUFx10``,
``BUFx12`` and ``BUFx10``. After the tree, each leaf buffer now takes the
tree cell that brings its lane's arrival nearest a common value
(``flow/tsb/lane_pins.tcl``). The arrival is the pin's plus the lane's own
tree as its view gives it at the pin's slew, since a weaker leaf buffer also
slows the lane's tree. In the trial (run 43) the flow's four arrivals went
from 266.8 to 273.4 ps to 265.2 to 267.0 ps, and ``make check-clocks`` read
2.1 ps at SS. The release run (run 44) gives 3.2 ps at SS and 5.2 ps at FF.

Vt
~~

The rule stays: LVT for flops and clock trees, SLVT only on paths that need
it (28% of the cells at most), RVT for hold buffers. Revision C's top broke
it because its settings added ``HB1xp67`` to the barred cells with an
``override``. The stock flow unsets every variable of that origin before it
runs a stage, so each of the top's stages ran with no barred cells at all.
Global placement's sizing then moved 2,570 flops off LVT and the repair after
the clock tree 3,159 (counted in run 40 by a guard that puts them back), and
the routed top also had 2,815 barred ``xp`` logic cells and 70 ``HB1xp67``.
The lane never changed its barred list, so it was not affected. A level's own
additions now go on the layout's command line with the kit's list, the routed
repair sets the list again (the routing step sets none), and a guard after
each repair step puts any flop that left LVT back on its twin and counts it.
In the trial top every count was zero.

The cost of LVT flops is hold. An LVT scan flop's clock-to-Q is about 7 ps
shorter at FF, and revision C's worst flat FF hold was +6.42 ps on an SRAM
write-data input. The top's hold margins go from 0 and 2 ps to 5 and 5 ps
before and after routing, and the SRAM inputs take the extra hold buffers.
LVT leaks about 9.6 times as much as RVT, about 16 µW over the top's flops,
which is negligible against 171.6 mW.

The flavours of both levels as built, from run 44's final databases (``make check-vt-utilization``):

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Cells
     - LVT
     - RVT
     - SLVT
   * - tsb_lane
     - flops and latches
     - 4613
     - 4613 (100.0%)
     - 0 (0.0%)
     - 0 (0.0%)
   * - tsb_lane
     - clock gates
     - 40
     - 40 (100.0%)
     - 0 (0.0%)
     - 0 (0.0%)
   * - tsb_lane
     - clock tree buffers and inverters
     - 245
     - 245 (100.0%)
     - 0 (0.0%)
     - 0 (0.0%)
   * - tsb_lane
     - hold buffers
     - 399
     - 0 (0.0%)
     - 399 (100.0%)
     - 0 (0.0%)
   * - tsb_lane
     - other logic
     - 13950
     - 1042 (7.5%)
     - 11942 (85.6%)
     - 966 (6.9%)
   * - tsb
     - flops and latches
     - 3423
     - 3423 (100.0%)
     - 0 (0.0%)
     - 0 (0.0%)
   * - tsb
     - clock gates
     - 0
     - 0
     - 0
     - 0
   * - tsb
     - clock tree buffers and inverters
     - 147
     - 147 (100.0%)
     - 0 (0.0%)
     - 0 (0.0%)
   * - tsb
     - hold buffers
     - 946
     - 0 (0.0%)
     - 946 (100.0%)
     - 0 (0.0%)
   * - tsb
     - other logic
     - 8228
     - 797 (9.7%)
     - 6797 (82.6%)
     - 634 (7.7%)

Revision E
----------

Revision E is a new layout of both levels for two repairs in the lane's RTL,
with the flow, constraints, outline, pins, macro places, clocks, modes and
ports of revision D:

- ``MARK[8]`` is cleared by a search's result and by every ``SLIP`` or
  ``PHASE`` write, and the deskew line takes no mark in the two words after
  such a change. The aligner passes its settle window, which the frame check
  already uses, to the deskew line.
- The link side's overflow flag follows its confirmed candidates, and the
  core side sets ``STATUS.OVERFLOW`` in every cycle in which it sees the flag
  while the buffer is read. The flop that found the flag's rising edge is
  gone.

The top's RTL does not change, and its netlist is revision D's. Its link
line buffers are placed by script, so that every line of a link has the
clock's detour (see "Capture balance" below). An ECO of
revision D's routed lane would need that lane's RTL beside the repaired one
in the tree and two lane configurations, so we lay the lane out again.

Wire goals
~~~~~~~~~~

The repaired RTL is 13 cells smaller after synthesis, but synthesis maps it
anew: 873 cells differ by type and flavour from revision D's netlist. The
trial layout (run 46) met every limit and every goal but the wire:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D (run 44)
     - Trial (run 46)
     - Goal of revision C
   * - lane ``wire_length_um``
     - 84,940
     - 87,182
     - at most 86,000
   * - top ``wire_length_um``
     - 179,217
     - 181,301
     - at most 180,000

Placement of the new lane ends where revision D's did (66,714 against
66,724 µm estimated after detailed placement). The difference comes with the
clock tree and the repairs behind it: 202 leaf buffers against 177 and 326
hold buffers against 272 at the tree, 2,039 µm more estimated wire after the
tree, and about 900 µm more on the nets of timing repair buffers after
routing. Three trial layouts of the new lane with other tree or hold settings
came to 87,114 to 87,528 µm, and revision D's netlist with one of them to
86,056 µm, so the new netlist adds 1,100 to 2,200 µm and the tree moves the
wire by about 1,000 µm either way. The top's netlist is unchanged, and its
layout follows the lane's new timing views.

None of this comes near a limit: routing has no violations, and the lane
keeps the same outline. We keep the layout and set the wire goals of both
grades about 1.5% over the trial, as revision C set its goals over its
estimate: the lane at most 88,500 µm and the top at most 184,000 µm. The
other goals stay those of revision C.

Capture balance
~~~~~~~~~~~~~~~

``make checks`` on the release candidate's layouts (run 47) failed the
capture balance in lane 0: at SS at 1,250 MHz, in the signed-off case, its
worst setup window slack (82.3 ps, ``rx_data0[13]`` into its falling-edge
flop) and its worst hold window slack (61.3 ps, ``rx_frame0`` into its
falling-edge flop) are 21.0 ps apart, against the plan's 20 ps. The other
lanes are 18.0, 14.1 and 14.0 ps apart, and every window slack is at least
61.3 ps, far above the 25 ps floor. Revision D had 3.5 to 6.2 ps.

``make capture-paths`` traced both lines cell by cell on run 47's build
(``runs/capture_paths_reve.rst``). The clock arrives at both flops within
0.5 ps. At SS for hold the frame line's data reaches its flop 13.4 ps
before the data line's: 4.6 ps in the driving cell and its wire, which is
shorter, 6.5 ps at the top, where the frame line's port buffer stands next to
its pin with a short wire to the lane, and 2.2 ps in the lane. In revision
D the frame line was the slow one (``rx_frame3`` was the worst setup line).
The lane stands on the die's south edge over its link ports, so every
line's port buffer stands in the channel east of the lane or in the margin
west of it, and each line runs from its port to that buffer and back to
its lane pin. In run 47 ``rx_frame0``'s port lies 4.4 µm from its buffer
in the east channel, ``rx_data0[13]``'s 29.2 µm, and ``rx_clk0``'s 34.4 µm.
The detour therefore differs from line to line by the distance of its pin
from the channel. Global placement chooses the channel side and the place
in it, and keeps only the cells, so the spread between the 25 lines of a
link follows the placement; a new lane's pin timing moved it.

We therefore place the line buffers by script after global placement
(``flow/tsb/link_clocks.tcl``). Each line's buffer goes to a column beside
its lane, east for pins east of the clock pin and west for the others, at
the height that makes its distance from its port the clock's; the clock's
buffer stands at the foot of the east column. Every line of a link then has
the clock's detour, 32.8 to 32.9 µm each way. The lane does not change.

A trial with run 47's lane (run 50), read with the flow's own parasitics,
gave a balance of 0.4 to 1.2 ps at SS and 3.9 to 4.4 ps at FF at 1,250 MHz,
with worst window slacks of 76.0 ps (setup) and 76.5 ps (hold) at SS. Run
46's layout read the same way had 11.4 to 18.9 ps at SS. The top's wire
came to 180,852 µm, with no router violations.
