Release 1.1: the HOLDOFF ECO
============================

Release 1.1 widens ``HOLDOFF`` to 32 bits as an ECO on the routed top of
release 1.0. ``make signoff`` ran from a clean clone of commit 7379a5e (run 8) and again of
commit 96c61f7 (run 9), with
``build/`` on an empty scratch folder and 8 threads
(``SIGNOFF_RECORD=--record``). It rebuilt both levels of release 1.0, signed
off ``tsb_lane`` and ``tsb``, applied the ECO to the rebuilt top, proved it
against the patched RTL, signed off ``tsb_eco``, built the 1.1 hand-off and
ran the project's 14 checks on it, and ended with ``--release`` on
``tsb_lane`` and ``tsb_eco``. Each run took about 100 minutes, of which the ECO
itself (patch, placement, routing, extraction and GDS) took about 2.

Run 8 gave SIGNOFF PASS on every level, and 13 of the 14 project checks
passed::

    SIGNOFF PASS tsb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tsb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    FAIL  check-latency  (log in build/checks_eco/check-latency.log)
    SIGNOFF PASS tsb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsb_eco: 31 passed; not applicable: antenna, rebuilt, faults

The latency check failed on its own time-out, not on a latency. Its runs on
the RTL and the synthesis netlists passed, and on the final netlists eleven
of the twelve runs gave 4 cycles to ``trig_out`` and 1,028 to ``smp_data``::

    final: 12 runs
      lanes to trig_out     min 4 max 4 cycles, 6744 triggers (lanes 2545/1808/1405/986)
      lanes to smp_data     min 1028 max 1028 cycles, 162233 words
      build/checks_eco/latency/final/modes.log: no BENCH PASS

The new bench's ``modes`` run lasts about 137,000 cycles, and the check's
build of the final netlists runs at some 230 cycles a second, so the run
needed about 10 minutes against the check's 600 s limit and was cut with an
empty log. The check now runs the twelve runs of a build side by side with a
limit of 1,800 s each (commit 96c61f7), and run 9 repeated the whole
``make signoff`` with it.

Run 9 gave SIGNOFF PASS on every level and all 14 project checks passed::

    SIGNOFF PASS tsb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tsb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    14 passed, 0 failed
    SIGNOFF PASS tsb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsb_eco: 31 passed; not applicable: antenna, rebuilt, faults

The latency check gave 4 cycles from the lanes to ``trig_out`` and 1,028 to
``smp_data`` on the patched RTL and on both levels' synthesis and final
netlists. The ECO's DEF, the capture table, the slacks of the change and the
recorded sign-off figures were the same as in run 8. The figures below are
those of run 9.

The scripts were first tried on a scratch build while they were written; the
plan's estimate comes from the cone analysis and the 1.0 cell counts, not from
those trials. The ECO is repeatable: a second run from the same 1.0 database
wrote the same DEF byte for byte.

The change
----------

``flow/eco/patch_cones.py`` compared the 1.0 and the patched synthesis
netlists. 48 registers are new and 17 changed their next-state logic, as the
plan expects. ``flow/eco/apply.tcl`` then worked on the routed 1.0 top::

    registers added 48
    cells added 343
    repair cells added 269
    cells removed 175
    fill cells taken out 7678
    nets touched 1028
    cells moved at placement: 0
    cells moved at repair: 0
    cells moved at routing: 0
    cells moved at fill: 0

Sign-off's frozen check compares the final layout with the rebuilt 1.0 DEF.
The pins, pin order, outline, placement and clock tree pass, with the 175
removed cells and the 48 new clock sinks as the listed exceptions.

=================  ========  ===============  ========
Figure             Estimate  Goal             Measured
=================  ========  ===============  ========
``cells_added``    710       at most 890      635
``cells_removed``  150       at most 225      175
``cells_resized``  -         -                0
``cells_moved``    0         0                0
``nets_rerouted``  2,100     at most 3,200    2,279
=================  ========  ===============  ========

- Of the 635 cells added, 48 are the new flops and 318 the copied gates
  that remain: setup repair rebuilt 19 cones of copied logic, which put 19
  gates in the place of 25. The other 250 came from repair on the new nets,
  which reach registers as far apart as ``u_interp`` and ``u_records``: 139
  buffers for slew, 3 for long wires, 107 for setup and 1 for hold.
- The 175 cells removed are 84 gates of the old cones and the 91 buffers
  that stood on their nets, more than the estimate of 150 because the old
  response cones carried 1.08 buffers for each gate, against the top's 0.81.
- The legalizer moved 39 new cells more than 12 rows from their first
  places, ``u_trigger.remaining[21]`` by 7.1 µm, since no nearer site was
  free. The 7,678 fill and decap cells within 3 µm of a new cell were taken
  out first and filled again after routing: against the 1.0 layout, 857 fill
  cells are gone, 798 are new and 361 changed size.

Placement
---------

The new cells sit in the band of the top's own logic between the SRAM row
and the lanes (``runs/tsb_eco_region.png``, new cells in red, and
``runs/tsb_eco.png`` for the whole die). ``holdoff[31:16]`` lies at
x = 213 to 227 µm, east of ``holdoff[15:0]`` (x = 184 to 187 µm), between the
command unit's staging registers and its response registers; the response
cones spread from x = 57 to 244 µm along the band, since they read registers
of the time-stamp and record units too. ``holdoff_reg[31:16]`` and
``remaining[31:16]`` lie at x = 143 to 183 µm beside their lower bits in the
trigger unit. Two groups of new cells run down the channels between the
lanes, where the legalizer found room.

The 48 new flops went into the top's four chains by nearest chain flop,
which made the chains 838, 863, 840 and 846 flops long (835 each in 1.0). The
scan check shifts all four. Each flop took the nearest leaf of the register
tree that clocks no SRAM; the worst clock-path slew of the top moved from
72.7 to 73.1 ps at SS (limit 80 ps), at the same leaf input as before.

Worst paths through the change
------------------------------

``make eco-paths`` lists sign-off's slack at the endpoints of the change:
the 65 registers that the patch made or rewrote, and the paths that start at
a new flop.

=====  ======  =====  ==========  ======================================================
Mode   Corner  Check  Slack       Endpoint, from
=====  ======  =====  ==========  ======================================================
func   SS      setup  +52.6 ps    ``response_data[21]`` D, from ``stage_read``
func   SS      hold   +34.1 ps    ``response_data[27]`` SI, from ``response_address[2]``
func   FF      setup  +406.7 ps   ``response_data[21]`` D, from ``stage_read``
func   FF      hold   +11.5 ps    ``response_data[27]`` SI, from ``response_address[2]``
shift  SS      setup  +9,164 ps   ``response_data[21]`` D, from ``stage_read``
shift  SS      hold   +34.1 ps    ``response_data[27]`` SI, from ``response_address[2]``
shift  FF      setup  +9,518 ps   ``response_data[21]`` D, from ``stage_read``
shift  FF      hold   +11.5 ps    ``response_data[27]`` SI, from ``response_address[2]``
=====  ======  =====  ==========  ======================================================

All registers named are in ``u_command``. The next holds are the scan hops
into the new flops ``u_trigger.holdoff_reg[24]`` (+12.8 ps at FF) and
``u_trigger.remaining[27]`` (+13.8 ps).

The slowest new path is the read of index 0x02 into ``response_data``: 19
cells from ``u_command.stage_read``, 17 of them new, with five repair buffers
on the long wires of the copied read multiplexer. It has the same slack as
the 1.0 top's worst path. The thinnest hold is a scan hop into a changed
register, which the change did not touch.

Release 1.0 against 1.1
-----------------------

=================================  =====================  =====================
Figure (sign-off unless named)     Release 1.0 top        Release 1.1 top
=================================  =====================  =====================
Setup WNS, func SS                 +52.0 ps               +52.0 ps
Hold, func FF                      +7.2 ps                +7.2 ps
Setup, shift SS                    +1,925 ps              +1,925 ps
Flat timing, setup / hold (func)   +29.2 / +8.0 ps        +29.2 / +7.7 ps
Synthesized cells, registers       9,508, 3,339           9,689, 3,387
Placed cells                       17,612                 18,072
Cell area, utilization             2,450 um2, 55.3%       2,507 um2, 55.6%
Wire length                        182,036 um             194,952 um
Clock latency / skew (SS)          254.8 / 22.4 ps        255.8 / 22.5 ps
core_clk insertion (flat, SS)      287.3 ps               287.9 ps
Clock-path slew, top, SS           72.7 ps                73.1 ps
Clock-pin slew at TT               52.5 ps                52.5 ps
Power (workload, TT)               156.8 mW               157.0 mW
Static IR drop                     1.52%                  1.52%
SLVT share of the top              3.8%                   4.5%
Top scan chains                    4 of 835               838, 863, 840, 846
DRC, router violations             0, 0                   0, 0
Mutants, all / control             29 of 30, 20/20        29 of 30, 20/20
Coverage, lines / branches         99.8% / 99.7%          99.8% / 99.7%
RTL simulation of the bench        3.7 s                  11.0 s
=================================  =====================  =====================

The lane is the same in both releases.

The wire length of the top grew by 7%, more than its cell count: the copied
read multiplexer duplicates wires that the 1.0 logic already ran across the
band, since the cones were copied whole rather than shared with the 1.0
logic.

Equivalence and tests
---------------------

- The project's own proof (``make equivalence-eco``) gave ``EQUIVALENT
  (exit 0)`` for the ECO's routed netlist against the patched RTL, with the
  lanes and SRAMs compared at their pins. The same job on the 1.0 netlist
  ends ``NOT-EQUIVALENT (exit 1)``, with the 48 new registers unpaired.
- Sign-off's equiv (against the resynthesized netlist) and rtl (against the
  patched RTL) passed.
- The patched bench passed on RTL and on both netlists. Its new holdoff runs
  fail on the 1.0 RTL, as ``tb/README.rst`` of the patched tree records.

What was not checked
--------------------

- The cones are copied whole, so gates that the 1.0 logic already had are
  built twice; no attempt was made to share them.
- The new cells' places follow their neighbours, and the legalizer found
  no free site within 12 rows for 39 of them.
- The SRAM views are typical only, as in release 1.0.
