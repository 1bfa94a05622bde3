Ayagoz-TSB design review
========================

Ayagoz-TSB is the trigger and time-stamp bridge of one oscilloscope channel in
ASAP7 at 1.125 GHz. Four lane partitions (``tsb_lane``) capture, align and
correct the four ADC links, and the top (``tsb``) rebuilds the 18 GS/s stream,
delays it by 1,024 cycles and runs two hysteresis trigger engines with
time-stamped records.

The review worked concrete cases through the *Ayagoz-TSB plan* and reported
only faults that it could show with a failing case. The plan was fixed for
every finding below. The first round read the requirements and the plan for
failures in ordinary operation, at limits and mode changes, and in the
budgets. The second round read the fixed plan again, and its outcome column
says where the *Ayagoz-TSB interface specification* already settles a case.

A serious finding breaks the function, or lets sign-off pass a fault. A minor
one gives a wrong figure in a corner case, or a wrong estimate.

First round
-----------

1. Registered rec_ready
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - Records R0 and R1 are queued and ``rec_ready`` is high at two edges in
       a row. The output register must pick its next value at the first edge
       from the live ``rec_ready``. Seen through a flop, R0 is sent twice if
       it is held, or lost when ready was low if it is advanced. The only safe
       registered scheme sends a record every other cycle, and the queue then
       overflows at one trigger a cycle.
   * - Severity
     - serious
   * - Fix
     - ``rec_ready`` is the one exception to the registered-port rule. It
       drives the load enable of the record output register (load when
       ``rec_valid`` is low or ``rec_ready`` is high), within the 464 ps that
       its 400 ps input delay leaves.
   * - Covered by
     - testbench run records, with ``rec_ready`` random in every cycle
       (including 0-1-1 and 1-0 patterns), checking each record and read
       response once and in order, and with one record a cycle at
       ``rec_ready`` held high and no loss

2. Reset of one side of the elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - ``rx_rst_n`` alone, mid-traffic, with the write pointer at 5 (Gray
       0111). It jumps to 0 in one cycle, three Gray bits change at once, and
       the core side can sample 7 or 2. The read side goes on reading the
       eight old entries as valid words. After release the write-to-read
       offset can be anything from 0 to 7, so the lane's latency moves and
       the deskew is wrong. ``core_rst_n`` alone is the mirror case.
   * - Severity
     - serious
   * - Fix
     - Each side's reset is synchronized into the other. Both pointers are
       held at 0 and the read side is invalid while either side is in reset.
       The lane restarts by the normal start rule, and the specification
       states the latency after a restart and that deskew and training are
       redone.
   * - Covered by
     - testbench runs rx_reset and core_reset, each reset alone at its
       minimum length, mid-traffic and in each cycle of an elastic-buffer
       transfer, checking that no stale word is marked valid and that the
       restarted lane has the specified latency

3. Reading from half full
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - With 8 entries and 2-flop synchronizers both ways, the core side sees
       the write pointer 2 to 3 cycles late, so starting at a fill of 4 is a
       true fill of 6 to 7. The rx side sees the read pointer late as well,
       and at phases within about one flop delay of a core edge its fill reads
       8, which is full. A lane at such a fixed phase drops words or runs with
       1 entry of margin.
   * - Severity
     - serious
   * - Fix
     - Reading starts when the core side sees a synchronized fill of 2, a
       true fill of 4 to 5 with at least 3 entries of margin each way.
   * - Covered by
     - testbench run phase, which sweeps the ``rx_clk`` to ``core_clk`` phase
       over the whole period in at least 16 steps and checks that neither the
       overflow nor the underflow flag is set and that the latency is the
       specified one at each phase

4. Self-seeding PRBS checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - Line 5 arrives 3 UI late. Every delayed copy of an x^7 + x^6 + 1
       sequence is also a valid PRBS-7 sequence, so a checker seeded from its
       own line counts no errors at any slip from 0 to 7, and the search
       cannot pick 3.
   * - Severity
     - serious
   * - Fix
     - Training compares each line with one PRBS-7 generator locked to the
       frame mark, and the specification states the pattern's phase against
       the frame.
   * - Covered by
     - testbench run training, with a different skew of 0 to 7 UI on each
       line and on the frame, checking the slip found for each line, and with
       injected bit errors, checking the per-line error counters

5. Shift-mode case analysis in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - In shift mode ``scan_en`` is 1 and the ICG test enables follow it.
       An ICG held enabled passes no edge in the flow's timer, so all
       clock-gated flops (1,568 deskew entries in each lane alone) are
       untimed there and their shift hold is not repaired. Sign-off times
       them and fails.
   * - Severity
     - serious
   * - Fix
     - The flow leaves ``scan_en`` free during repair, and only the sign-off
       constraints of shift mode hold it at 1.
   * - Covered by
     - sign-off slack in shift mode at SS and FF at both levels, and a flow
       log that shows no unclocked register in the shift-mode check after
       clock tree synthesis

6. Core skew target given away in one piece
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - Lane flops at 430 to 470 ps, and top flops and SRAM clock pins at 370
       to 530 ps, each within 100 ps of some lane flop, pass the plan's rule,
       but the spread over the die is 160 ps. The same omission made paths
       across the lane boundary look as if they had 750 ps.
   * - Severity
     - serious
   * - Fix
     - One 100 ps window covers every core sink, shared out before the lane
       is hardened. At most 40 ps inside a lane, the four lane clock pins
       within 10 ps, and top sinks within 25 ps of the lanes' window. Paths
       across the lane boundary are budgeted at 661 ps.
   * - Covered by
     - the clock script on the flat timing of the whole hierarchy, giving
       insertion and skew over every core sink at SS and FF, and the lane's
       skew at its level

7. Fraction of 256 and no valid divisor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - With one compare sense for both polarities, a crossing exactly on the
       threshold gives 256 x 10 / 10 = 256 (rising, s >= T), or the mirror
       falling case. It wraps to 0 and places the crossing one sample early.
       A threshold written from 3000 to 1000 while engine A is armed on a flat
       input at 2000 fires with a divisor of 0.
   * - Severity
     - minor
   * - Fix
     - The specification defines the compare sense of each polarity, what
       the quotient-256 case reports, and the fraction when the divisor is 0
       or less.
   * - Covered by
     - testbench run fraction, with s[i] = T and s[i-1] = T at both
       polarities and a threshold write while armed

8. Time stamp after a load
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - With plain registered carries, a trigger just after 0x...0_FFFF
       records 0x...0_0000, 65,536 cycles early. With look-ahead flags, a load
       of 0xFFFF into a low segment leaves the flag clear, and each later
       stamp is 65,536 low.
   * - Severity
     - minor
   * - Fix
     - Look-ahead carry flags, computed from the loaded value in the load
       cycle.
   * - Covered by
     - testbench run timestamp, with loads of 0x...FFFE and 0x...FFFF into
       each segment and triggers in the following cycles

9. Top area from the lane's cell average
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The top holds about 3,800 flops in 14,000 cells, about 2,100 µm²
       rather than 1,750 µm², which puts the planned outline at 54% starting
       utilization. The SRAM hold buffers (about 5,900 cells) lie outside the
       estimate.
   * - Severity
     - minor
   * - Fix
     - The top is sized with its flop share, giving a die of about
       40,200 µm² (283.5 x 141.8 µm) until the first synthesis is measured.
   * - Covered by
     - the utilization of both levels from the first placement, kept in the
       run records

Second round
------------

10. Lane restart moves the lane by a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - One link is restarted. Its synchronizers resolve differently and
       reading starts at a true fill of 5 instead of 4, so its lane is one
       core cycle later while its ``DESKEW`` is unchanged. Each word then
       mixes 12 samples of word n with 4 of word n-1, yet ``sample_valid`` is
       high and PRBS training passes.
   * - Severity
     - serious
   * - Fix
     - A core-cycle count shared by the four lanes is latched at each lane's
       frame mark (``MARK``). Marks are 127 cycles apart, beyond the deskew
       range. After a restart ``HOLD`` keeps ``sample_valid`` low until
       ``DESKEW`` is written again.
   * - Covered by
     - testbench run rx_reset
   * - Outcome
     - settled in the specification by the HOLD rule (*Ayagoz-TSB interface
       specification*, sections "Deskew" and "Resets"). The rx_reset run
       restarts one link so that its delay moves by a cycle and shows
       ``sample_valid`` held low, with no trigger, until ``DESKEW`` is written
       again. It passes at commit 06073b2.

11. A lane in reset fires a trigger
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - ``sample_valid`` had no consumer in the top. With the input steady at
       1000 and engine A rising with arm 1500 and fire 2000 (so it is armed),
       an rx reset of one lane feeds garbage into the reorder and can fire a
       trigger.
   * - Severity
     - serious
   * - Fix
     - The reordered word is valid only when all four lanes are valid. An
       invalid word fires nothing and disarms both engines and the A-then-B
       qualification.
   * - Covered by
     - testbench run rx_reset
   * - Outcome
     - settled in the specification by the invalid-word rule (*Ayagoz-TSB
       interface specification*, sections "Reorder" and "Trigger engines").
       The rx_reset run arms engine A on a steady input, steps the input past
       the fire threshold inside one lane's reset, and finds no trigger and no
       record. It passes at commit 06073b2.

12. Read response lost behind the record queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - A register read meets a full record queue and its response is
       dropped, or it waits behind a stream of trigger records. Software then
       waits for an answer that does not come.
   * - Severity
     - serious
   * - Fix
     - The read response has a separate register, goes out ahead of queued
       records and is never dropped. The decoder stalls the next read until
       the response is sent.
   * - Covered by
     - testbench run records
   * - Outcome
     - settled in the specification by the read-response register
       (*Ayagoz-TSB interface specification*, section "Records"). The records
       run fills the queue, reads a register while it is full, and finds the
       response as the next transfer after the held record. It passes at
       commit 06073b2.

13. Top IR analysis without the lanes' load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The top's IR analysis had no load for the four lanes, which hold
       about 88,000 of the 102,000 cells. Only the SRAMs had power, 12 x 4 +
       2 x 2 = 52 mW, so the top grid could pass while the lanes' current
       would break the 2.0% share.
   * - Severity
     - serious
   * - Fix
     - Each lane's supply pins are loaded in the top's IR analysis with the
       power measured in the lane's sustained-workload run. The analysis
       takes that power from the lane's own sign-off report, so the lane
       signs off first.
   * - Covered by
     - the top's IR analysis in sign-off
   * - Outcome
     - fixed. The top's power report in the release run (commit 06073b2)
       states "each tsb_lane counts with the 10.2 mW of its own run", so the
       macros draw 143.2 mW against 52 mW for the SRAMs alone, and the drop
       is 1.51% against the 2.0% share. The SRAMs' own power stays an
       estimate from their Liberty, as the same report notes.

Revision C
----------

The plan's section "Revision C" for the 1,250 MHz grade was reviewed in the
same way. The outcomes name the runs of the release record.

DR-C1. The rec_ready enable tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The first figure of 415 / 1.05 = 395 ps left out the record output
       register's 40 ps allowance and its 30 ps of setup, so a tree built to
       it would end 70 ps late at SS. The release 1.x plan had the same slip
       (442 ps).
   * - Severity
     - serious
   * - Fix
     - (800 - 25 - 360 - 40 - 30) / 1.05 = 329 ps of nominal delay, less the
       input port buffer, and 371 ps at 888.9 ps. The record output register
       is held near the mean clock arrival as a set of port registers.
   * - Covered by
     - the ``rec_ready`` to record-register paths in the sign-off's slack
       report of ``tsb_1250`` and ``tsb``, and the plan's corrected figure
   * - Outcome
     - fixed. In run 36 the worst path from ``rec_ready`` (to the record
       control's ``response_pending``) has +104.2 ps of setup at 800 ps and
       +153.1 ps at 888.9 ps in the sign-off's slack reports.

DR-C2. The lane boundary split and the lane's hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - A split that scales with the period leaves the lane 132.5 ps at 800 ps
       and -9.3 ps of setup on its 27 configuration-bus registers, and a
       larger lane share at 800 ps alone fails the 888.9 ps constraints of
       the same layout. The ``-max`` share never enters the hold check, so
       it cannot raise the lane's +1.36 ps of FF hold.
   * - Severity
     - serious
   * - Fix
     - One absolute lane share in both lane configurations (200 ps on the
       configuration bus, 150 ps on the samples), the top taking the rest,
       and a hold credit of ``-min 20`` on the lane's core-side inputs that
       ``make check-lane-inputs`` holds the top to in flat timing at both
       grades.
   * - Covered by
     - sign-off of the lane under ``tsb_lane`` and ``tsb_lane_1250``, and
       flat timing of the hierarchy at both periods (``make checks`` and
       ``make checks-1125``)
   * - Outcome
     - fixed. Run 36: both lane configurations PASS with +9.2 ps of FF hold
       in shift mode and +9.8 ps in functional mode, setup +39.9 ps (800 ps)
       and +42.7 ps (888.9 ps); flat timing +6.4 ps of FF hold at both
       periods, and the top's earliest arrival at the lanes' inputs 48.7 ps
       against the 20 ps credit. Run 32 first gave the credit to the
       functional constraints only and failed shift hold by 8.8 ps, which
       the shared ``constraints/lane_credit.sdc`` fixed.

DR-C3. Slack lost by path class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - Judging every path with less than 88.9 ps of slack as failing at
       800 ps misjudges the classes whose budgets scale with the external
       delays: the top's +43.9 ps link input path loses only 21.4 ps.
   * - Severity
     - minor
   * - Fix
     - Each class is budgeted by its own loss, in the plan's table.
   * - Covered by
     - revision B timed at 800 ps by path class (``make timing-classes``)
       and the first placed runs at 800 ps
   * - Outcome
     - fixed. Run 29 (``runs/revb_800_classes.rst``) found 333 failing
       endpoints, all flop to flop; no port, capture or boundary class
       failed.

DR-C4. Revision B's goals
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - ``tsb_lane.toml`` held ``power_mw`` to 10.19 mW against 10.171 mW
       measured, and the top's 155 mW goal had 0.68 mW to spare. Any
       upsizing, SLVT or added stage fails them at 888.9 ps, and at 800 ps
       power rises by about 1.11.
   * - Severity
     - serious
   * - Fix
     - Revision C's configurations at both grades take goals from the
       plan's revision C estimate.
   * - Covered by
     - the goals check of all four sign-offs in the release run
   * - Outcome
     - fixed. Run 36 passes the goals of all four configurations: lane
       11.248 / 10.137 mW against 11.5 / 10.4 mW, top 171.6 / 154.7 mW
       against 175 / 158 mW.

DR-C5. The trig_out budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - 445 x 800 / 888.9 = 400.5 ps, and a first draft of the limits held
       400 ps, looser than the scaling, while the other delays rounded
       tighter.
   * - Severity
     - minor
   * - Fix
     - 401 ps in the specification's limits of the fast grade.
   * - Covered by
     - the limits of ``tsb_1250`` and ``constraints/grade_1250.sdc``
   * - Outcome
     - fixed in the limits; ``tsb_1250`` passes with it in run 36.

DR-C6. The bench's period at the fast grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - With one design description, the 1,250 MHz configurations would run
       the bench and the power workload at 888.9 ps, the power check would
       fail on the period, and IR would be read from 1.125 GHz activity.
   * - Severity
     - minor
   * - Fix
     - One design description per grade (``designs/tsb_lane_1250.json`` and
       ``designs/tsb_1250.json`` at 0.8 ns). The bench rounds 800.5 ps up
       and runs at 801 ps (0.125%).
   * - Covered by
     - the bench and power checks of ``tsb_lane_1250`` and ``tsb_1250``
   * - Outcome
     - fixed. Run 36's bench and power checks of both 1,250 MHz
       configurations pass, with the workload from 213 to 2,078 ns at the
       800 ps period.

Revision D
----------

The plan's section "Revision D" was reviewed in the same way, against the
design as built in release 2.0. The outcomes name the runs of the release
record.

DR-D1. One shift for both driving-cell cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - With the driving cell, the worst setup and hold window slacks are
       32.7 and 100.8 ps, so a 34 ps shift balances them at about 65 ps.
       Without the cell on the clock ports they are about 9 and 112 ps, and
       the same shift gives 43 and 78 ps. A 20 ps balance in both cases
       leaves a 2.6 ps window for the shift.
   * - Severity
     - serious
   * - Fix
     - The balance applies to the signed-off case only, and the 25 ps floor
       to all three driving-cell cases.
   * - Covered by
     - ``make check-capture`` at both grades and corners in the three cases,
       and ``make check-capture-faults`` for each bound
   * - Outcome
     - fixed. In run 44 ``make check-capture`` passes at both grades and
       corners in all three cases, with at least 47.5 ps of window
       slack, and the lanes' balance at SS at 1,250 MHz is 3.5 to 6.2 ps.
       ``make check-capture-faults`` fails on each bound alone on run 44's
       build.

DR-D2. The link lines' port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - Sign-off wants a buffer at every switching port, and run 15 failed
       the lane on five unbuffered ports. Removing the lines' buffers to
       shorten d would fail it again.
   * - Severity
     - serious
   * - Fix
     - The port buffers stay. The clock is matched to the lines at the top,
       or a fixed delay goes at the lane's ``rx_clk`` root, and a delay on
       the capture branch alone is the last choice.
   * - Covered by
     - the table of d and c, cell by cell, before and after
       (``make capture-paths``), and the electrical check of all four
       sign-offs
   * - Outcome
     - fixed. The port buffers stay, and each ``rx_clk<k>`` port has its
       own buffer at the top beside them (the plan's first remedy). The plan
       gives the cell-by-cell table of run 36, and the release record that
       of run 44; the electrical check passes in all four sign-offs of run
       44.

DR-D3. Shift-mode hold at the lanes' chain inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The top times ``scan_in[5k]`` on the falling edge of
       ``u_lane<k>/rx_clk`` with ``-min 0``. A delay inside the lane would
       add about 34 ps of clock at SS (20 ps at FF) to a path that was the
       top's worst hold in release 1.0 (+7.2 ps).
   * - Severity
     - serious
   * - Fix
     - Hold repair on those inputs at the top from the new lane view before
       routing, and the path read again.
   * - Covered by
     - the shift mode of the ``tsb`` and ``tsb_1250`` sign-offs at FF, and
       the chain inputs in ``make check-shift-timing``
   * - Outcome
     - no cost. The buffer stands at the top ahead of the lane's pin, and
       ``scan_in[5k]`` is timed from that pin, so its reference moves with
       the clock. In run 44 the shift-mode hold from ``scan_in[5k]`` is at
       least 58.4 ps at FF in flat timing, and both top sign-offs give
       +10.1 ps of FF hold in shift mode.

DR-D4. LVT flops at the top cost hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - An LVT ``SDFHx1`` has about 7 ps less clock-to-Q at FF than RVT (6.6
       ps derated). Revision C's worst flat FF hold is +6.42 ps on
       ``u_pretrig.scatter[17]`` into an SRAM write-data pin, so the same path
       with an LVT flop is about -0.2 ps. LVT's extra leakage over the top's
       RVT cells is about 16 µW against 171.6 mW.
   * - Severity
     - serious
   * - Fix
     - The plan budgets the hold: the SRAM inputs take more hold buffers and
       the top's repair margins are set again. Leakage is no reason.
   * - Covered by
     - ``make check-vt-utilization`` with the barred cells (bad input: one
       barred flop), FF hold of both top sign-offs and flat timing
   * - Outcome
     - fixed. The top's flops are all LVT in run 44, and its hold margins
       are 5 and 5 ps. Both top sign-offs give +10.1 ps of FF hold in
       both modes, and flat timing +9.8 ps. ``make
       check-vt-utilization`` passes with the barred cells, and fails on
       one barred flop (``make check-vt-utilization-faults``).

DR-D5. The derates in the balanced figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - A clock-side shift gains 0.95 ps of setup and loses 1.05 ps of hold per
       ps, so the balance is 32.7 + 0.95 x 34 = 65 ps, not 67.
   * - Severity
     - minor
   * - Fix
     - The plan says about 65 ps.
   * - Covered by
     - the capture check's balance figure
   * - Outcome
     - fixed in the plan. The shift that run 44 made balances the
       signed-off case at 59.9 to 61.1 ps of setup against 64.3 to 66.8 ps of hold ps at SS.

DR-D6. The capture branch and the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The capture branch hangs on the pin's net ahead of the tree, and
       neither the 30 ps nor the 80 ps budget bounds the offset between
       them, so the 225 ps half-cycle figure is not proved for a delay on the
       branch alone.
   * - Severity
     - minor
   * - Fix
     - That remedy is the last choice and is sized by the measured slack of
       the half-cycle paths.
   * - Covered by
     - the half-cycle paths in the lane's sign-off at both grades, and in
       ``make check-clocks``
   * - Outcome
     - not used: the delay is at the top, ahead of both the capture branch
       and the lane's tree. The half-cycle paths keep at least 193.6 ps of
       setup at SS at 1,250 MHz in ``make check-clocks`` (run 44), and the
       lane's sign-offs pass at both grades.

DR-D7. The three driving-cell cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The goal named the cell on every port and none on the clock ports,
       but not the cell on the clock with none on the lines, the worst case
       for hold (about 59 ps after the shift).
   * - Severity
     - minor
   * - Fix
     - All three cases are in the goal.
   * - Covered by
     - ``make check-capture``
   * - Outcome
     - fixed. In run 44 the worst hold without the line cells is
       58.7 ps at SS at 1,250 MHz.

DR-D8. Shift-mode hold at the capture flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :widths: 20 80

   * - Failing case
     - The lane's shift constraints time ``rx_data`` with ``-min 0`` from
       the mean ``rx_clk`` arrival, 105 ps tighter than in functional mode. A
       clock-side delay moves the reference with it, but a cut in d would
       show there first.
   * - Severity
     - minor
   * - Fix
     - The lane's shift-mode hold at the capture D pins is read at FF after
       the change.
   * - Covered by
     - the shift mode of the ``tsb_lane`` and ``tsb_lane_1250`` sign-offs
   * - Outcome
     - read. The lane is revision C's, and its shift-mode hold at the
       capture D pins is +9.34 ps at FF (``make lane-capture-hold``
       on run 44's lane), with both lane sign-offs passing.
