First sign-off of both levels
=============================

The sign-off command ran in full on the routed lane and then on the routed top.
Setup, hold, DRC, LVS, IR drop, power, equivalence and coverage passed at both
levels on the first run. These failed:

=======================  ==========================================================================
Item                     Report line (shortened)
=======================  ==========================================================================
lane structure           15 constant outputs ``cfg_rdata[31:17]``, 15 unread inputs ``cfg_wdata[31:17]``
lane crossings           412 crossings with no entry (elastic buffer, link reset)
top constrained          100 ports timed for setup with hold cut: ``rx_data0[0]`` and more
top sdc                  ``scan_in[0]``, ``[5]``, ``[10]``, ``[15]`` not at their budget from the mean arrival
top slack (shift)        hold -12.9 ps at SS and -16.6 ps at FF on the link lines
top crossings            65 crossings with no entry (core reset, link resets, lane read bits)
gatesim, both levels     ``core_reset`` on the final netlists only
mutants                  lane 22 of 30, top 25 of 30
=======================  ==========================================================================

Diagnosis and fixes
-------------------

- The lane's widest register has 17 bits and its bus keeps the top's 32-bit
  width, so the upper bits are listed as allowed constants and unread inputs.
- The crossings are the elastic buffer's Gray pointers, handshake and overflow
  flag (synchronizers), its entries (read only once the synchronized pointer
  shows them written) and the resets. Each is listed with its scheme.
- In shift mode the capture flops take their scan inputs, so the link lines
  reach no register. The lane's timing view is functional, though, and still
  carried the capture checks, which failed hold against a 0 ps shift-mode
  minimum. A hold-only false path was refused by the command, since a clocked
  port keeps its hold check. The lines are now bounded as asynchronous inputs
  in shift mode, with the reason written in the SDC.
- At the top, the first chain's scan ports had no register of their clock to
  measure from, because all of them sit inside the lane. They are now timed
  from the lane's ``rx_clk`` pin, and from the mean arrival where the lanes are
  read flat.
- The gate-level failure was in the bench. The ``core_reset`` run kept
  toggling ``scan_en`` for some cycles after the reset had ended. The RTL
  ignores ``scan_en``, but the final netlists' chains then loaded random
  state after the reset, and one lane came up with its elastic buffer reading
  ahead of the write pointer. Shifting now stops once the reset is asserted,
  and gatesim passes at both levels (24 of 24 runs each).
- The surviving mutants got new tests (the elastic and search runs, all error
  counters, level probes on every lane). The lane now catches 29 of 30 and 19
  of 20, the top 29 of 30 and 20 of 20.

After the fixes: sdc, constrained, exceptions and slack pass at the top, and
crossings and structure pass at the lane. The whole run is repeated in the
release record.
