Ayagoz-TSB interface specification
==================================

Ayagoz-TSB takes four source-synchronous ADC links of one oscilloscope channel,
aligns and corrects them in four lane partitions (``tsb_lane``), rebuilds the
18 GS/s sample stream in time order, delays it by 1,024 core cycles for the
acquisition memory, and runs two hysteresis trigger engines. Each trigger gives
a pulse on ``trig_out``, a marker on ``smp_trig`` and a 128-bit record on the
record stream. Configuration arrives as packets on the command stream, and read
responses return on the record stream.

This document is the reference for the RTL, the reference model and the
testbench. Times are in core cycles of 888.9 ps unless a unit is given. "Cycle
t" is the clock period that begins at rising edge t of ``core_clk``. A transfer
on a valid/ready interface happens at an edge where both are high.

Normal operation
----------------

After reset, software brings the block up in this order:

1. Release all resets, then wait until ``cmd_ready`` is high.
2. For each lane, set the ADC to send the training pattern, write ``CTRL.TRAIN``
   and poll ``STATUS.TRAINED``. Optionally set ``CTRL.CHECK`` and read the error
   counters.
3. Switch the ADCs to sample data. Wait until ``MARK[8]`` of every lane is
   set, then read ``MARK`` of the four lanes and write each lane's ``DESKEW``
   (see `Deskew`_). The write also releases the lane's output hold, so
   ``sample_valid`` rises once the deskew line has filled.
4. Write ``GAIN`` and ``OFFSET`` of each lane, the thresholds, ``REORDER``,
   ``HOLDOFF`` and ``CTRL`` of the top, and load the time stamp if needed.

From then on every core cycle carries one word of 16 samples in time order, on
``smp_data`` 1,028 cycles after it left the lanes, without backpressure.

Ports of the top (``tsb``)
--------------------------

============================  =====  =========  ===================================================
Port                          Dir    Clock      Description
============================  =====  =========  ===================================================
``core_clk``                  in     -          core clock, 1.125 GHz
``core_rst_n``                in     async      core reset, active low
``rx_clk<k>``                 in     -          forwarded clock of link k (k = 0..3), 1.125 GHz
``rx_rst_n<k>``               in     async      reset of link k's receive side, active low
``rx_data<k>[23:0]``          in     rx_clk<k>  DDR data lines of link k
``rx_frame<k>``               in     rx_clk<k>  DDR frame line of link k
``smp_data[191:0]``           out    core_clk   delayed sample word, 16 x 12 bits
``smp_trig``                  out    core_clk   trigger marker, not delayed
``cmd_data[31:0]``            in     core_clk   command word
``cmd_valid``                 in     core_clk   command word valid
``cmd_ready``                 out    core_clk   command word accepted at this edge if valid
``rec_data[127:0]``           out    core_clk   record or read response
``rec_valid``                 out    core_clk   record valid
``rec_ready``                 in     core_clk   receiver takes the record at this edge
``trig_out``                  out    core_clk   one-cycle trigger pulse
``scan_en``                   in     -          scan shift enable, 0 in functional mode
``scan_in[23:0]``             in     -          scan chain inputs
``scan_out[23:0]``            out    -          scan chain outputs
============================  =====  =========  ===================================================

Every port is registered at the boundary with no logic between pin and flop,
except ``rec_ready``, which drives the load enable of the record output
register. A sender that only sees a registered ready would repeat or lose a
record, so ``rec_ready`` is taken live.

Ports of the lane partition (``tsb_lane``)
------------------------------------------

========================  =====  ========  ===================================================
Port                      Dir    Clock     Description
========================  =====  ========  ===================================================
``rx_clk``                in     -         forwarded link clock
``rx_rst_n``              in     async     receive-side reset, active low
``rx_data[23:0]``         in     rx_clk    DDR data lines
``rx_frame``              in     rx_clk    DDR frame line
``core_clk``              in     -         core clock
``core_rst_n``            in     core_clk  core-side reset, active low, synchronous
``cfg_valid``             in     core_clk  configuration access to this lane
``cfg_write``             in     core_clk  1 for a write, 0 for a read
``cfg_addr[7:0]``         in     core_clk  register index
``cfg_wdata[31:0]``       in     core_clk  write data
``cfg_rdata[31:0]``       out    core_clk  read data
``cfg_rvalid``            out    core_clk  read data valid, one cycle per read
``sample_data[47:0]``     out    core_clk  four corrected samples, sample j at [12j+11:12j]
``sample_level[15:0]``    out    core_clk  level bit of sample j against threshold t at [4j+t]
``sample_valid``          out    core_clk  the word is valid
``scan_en``               in     -         scan shift enable
``scan_in[4:0]``          in     -         chain 0 in the rx_clk domain, chains 1 to 4 in core_clk
``scan_out[4:0]``         out    -         scan chain outputs
========================  =====  ========  ===================================================

A read (``cfg_valid`` high with ``cfg_write`` low at edge t) is answered by
``cfg_rvalid`` high for exactly one cycle, in cycle t+3, with ``cfg_rdata``.
Accesses may come in consecutive cycles. A write is in force from cycle t+3.

The link
--------

Each link has 24 data lines and a frame line at 2.25 Gb/s (a UI of 444.4 ps),
center-aligned to a DDR clock of 1.125 GHz. The bit that is centred on a
rising edge of ``rx_clk`` is the even UI of that clock cycle, and the bit on
the following falling edge is the odd UI.

Once aligned, one word of 48 data bits arrives per cycle. Data line l carries
word bit 2l in UI 0 and bit 2l+1 in UI 1. Sample j of the word (j = 0..3) is
bits [12j+11:12j], unsigned (offset binary), and sample j of die p is the
time-ordered sample 4j+p of the channel.

Frame line
~~~~~~~~~~

The frame line is 1 in UI 0 of every 127th word (the mark) and 0 elsewhere. The
four ADC dies send their marks in the same word. The mark defines the word
boundary, so the lane needs no other framing.

Training pattern
~~~~~~~~~~~~~~~~

In training, every data line carries the same PRBS-7 sequence (x^7 + x^6 + 1),
one bit per UI. The generator has a 7-bit state s, which is seeded with
7'h7F in UI 0 of each marked word. Each UI sends ``s[6] ^ s[5]`` and then
shifts the state left by one with that bit entering at s[0]. The sequence
repeats every 127 UI, and two periods fit exactly between marks.

Alignment
~~~~~~~~~

Each line, the frame included, reaches the lane d UI late (d = 0..7) against
the others. The aligner delays line l by a slip s_l (0..7 UI) so that all 25
lines line up. Training chooses the slips so that the latest line gets slip 0:

    s_l = max(d) - d_l

where the maximum is taken over the frame line and the data lines that match.
A second step, the word phase
(``PHASE``), delays all lines together by one more UI when the aligned mark
falls in an odd UI, so that it always lands in UI 0 of a word.

Writing ``CTRL.TRAIN`` clears the error counters and ``STATUS.TRAINED``, and
starts a search in which every data line is compared with one PRBS-7 generator
that is locked to the frame mark. A self-seeding checker would accept every
slip, because each delayed copy of the sequence is itself a PRBS-7 sequence.
The search ends within 1,024 cycles of the write, provided the training pattern
is on the link, and then writes ``SLIP0`` to ``SLIP24`` and ``PHASE`` and sets
``STATUS.TRAINED``. A data line that matches no slip sets ``STATUS.NOLOCK`` and
keeps slip 0. With marks but no training pattern the search ends after
its compare window with every data line in ``NOLOCK`` and their slips at 0,
and the frame's slip and ``PHASE`` set from the marks. The search starts over
after any break in the word stream.

A search that has not finished 1,008 cycles after the write gives up. It then
sets ``NOLOCK`` and ``TRAINED`` and writes every slip, the frame's included,
and ``PHASE`` as 0, whatever it has compared so far. ``TRAINED`` is set by a
give-up in cycle t+1,014, where t is the edge at which the lane takes the
``TRAIN`` write. This happens with no marks
at all, and also when the training pattern is present but the compare window
that began at the last mark is still open at that time, for example because
marks were missing or the word stream broke. The lines that matched up to then
are not kept. ``NOLOCK`` is updated at the end of each search, together
with the slips and ``PHASE``. A ``TRAIN`` write in that cycle drops all of
them (see `Changes while running`_).

With ``CTRL.CHECK`` set, every UI in which an aligned data line differs from the
locked generator increments that line's ``ERRCNT`` (saturating at 0xFFFF).
The counters run whenever ``CHECK`` is set and no search runs, from the first
mark, at the current slips and ``PHASE``. Writing an ``ERRCNT`` register
clears it.

In normal operation the frame line is checked too. A mark that is missing, or
found outside UI 0 of the 127th word, sets ``STATUS.FRAMEERR``. The check
starts once the alignment is set by a search or by a write to ``SLIP`` or
``PHASE``, and skips the two words after such a write. After a mark in the
wrong word the check counts from that mark, so the next mark in the old place
is flagged too. A missing mark makes the check wait for the next mark in UI 0,
which it does not flag. A mark in UI 1 is flagged and moves nothing. A link restart or a slip change that moves the mark can set
``FRAMEERR``, which software clears once the link is aligned again.

Elastic buffer and lane latency
-------------------------------

Each lane writes one 50-bit entry (25 even and 25 odd capture bits) into an
8-entry elastic buffer every ``rx_clk`` cycle and reads it with ``core_clk``.
The pointers are 4-bit Gray counts, each synchronized by two flops.

Reading starts when the core side sees a synchronized fill of 2, which is a
true fill of 4 to 5 entries. The buffer then has at least 3 entries of margin
towards both empty and full, so it runs at any fixed phase between the two
clocks without overflow or underflow. ``STATUS.OVERFLOW`` and
``STATUS.UNDERFLOW`` are sticky and never set in normal operation or by a
reset. Each side judges the fill from the other side's synchronized pointer,
which is 2 to 3 cycles old, so both flags rise before any entry is overwritten
or read twice. Each flag is set in every cycle in which its condition is seen,
so a flag that software clears rises again while the buffer is still overfilled
or drained, and stays clear once the fill is back in range. Drift is counted in entries, one entry being one period of
``rx_clk`` gained or lost against ``core_clk`` since the start. ``UNDERFLOW``
rises after 0.9 to 2.1 entries of drift of a slow link and ``OVERFLOW`` after
1.9 to 3.1 entries of drift of a fast one. Where a flag falls in its range
depends on the phase between the two clocks at the start.

The delay from a link's pins to the lane output depends on the clock phase and
on how the synchronizers resolve, so it can differ by one core cycle between
starts of the same link. Each restart of a lane therefore needs a new
``DESKEW`` value, and the lane holds ``sample_valid`` low until it gets one
(see `Resets`_).

Deskew
~~~~~~

Each lane counts core cycles from 0 to 126 and back to 0. All four counters
are cleared by the core reset in the same cycle, so they agree. When a marked
word enters the deskew line, the lane stores its counter value in ``MARK``.
The deskew line delays the lane's words by ``DESKEW`` cycles, 0 to
``DESKEW_DEPTH`` (40, the partition's sizing parameter). Software aligns the lanes by giving each lane

    DESKEW_k = (M - MARK_k) mod 127

where M is the ``MARK`` of the lane whose marks arrive last, so that the marked
words of all four lanes leave the deskew lines in the same cycle. The lanes'
marks must lie within 40 cycles of one another. A value above
``DESKEW_DEPTH`` is taken as ``DESKEW_DEPTH``. Marks are 127 cycles apart,
which is beyond the deskew range, so the choice of M is unambiguous.

Correction and level compares
-----------------------------

Each sample x (12 bits, unsigned) is corrected with the lane's ``OFFSET`` (13
bits, two's complement) and ``GAIN`` (16 bits, unsigned, 0x4000 is 1.0):

    y = min(4095, max(0, floor((x + OFFSET) * GAIN / 16384)))

Each corrected sample is compared with the four thresholds. With sense bit
S_t and value T_t of ``THRESHt``, the level bit is

    L_t = (y >= T_t) when S_t = 0 (rising), and L_t = (y <= T_t) when S_t = 1 (falling).

So a level bit is 1 when the sample is at or beyond the threshold in the
direction of its engine.

Reorder
-------

The top registers the four lanes' words and rebuilds time order. Time-ordered
sample m = 4j + p is sample j of lane ``map[p]``, where ``map[p]`` is
``REORDER[2p+1:2p]``. The word is valid only when all four lanes'
``sample_valid`` are high. ``smp_data[12m+11:12m]`` carries sample m.
``smp_data`` of a word that is not valid is undefined.

Trigger engines
---------------

Engine A uses threshold 0 to arm and threshold 1 to fire, engine B thresholds
2 and 3. The polarity of an engine is the sense bit of its thresholds, and both
of its thresholds should have the same sense. For the samples i = 0..15 of a
word, with i-1 = -1 meaning the last sample of the previous word:

    armed[i] = ~L_arm[i] | (armed[i-1] & ~L_fire[i])
    fire[i]  = armed[i-1] & L_fire[i]

So an engine arms while the input is short of its arm threshold, stays armed
until the input reaches its fire threshold, and fires on that sample. Firing
disarms it.

An invalid word (any lane's ``sample_valid`` low) fires nothing, and leaves
both engines disarmed and the A-then-B qualification clear. A lane in reset or
a lane whose data is not yet aligned therefore never causes a trigger, whatever
its data.

Trigger selection
~~~~~~~~~~~~~~~~~

``CTRL.MODE`` selects which crossings are candidates:

========  ============  ============================================================
MODE      Name          Candidate at sample i
========  ============  ============================================================
0         A             fire_A[i]
1         B             fire_B[i]
2         A or B        fire_A[i] or fire_B[i]
3         A then B      fire_B[i], if engine A has fired at an earlier sample since the last trigger
========  ============  ============================================================

In mode 3, a fire of A and B at the same sample does not qualify that B. The
qualification is cleared by each trigger (in any mode), by an invalid word and
by reset, and is set by a fire of A at a later sample than the trigger, in the
same or a later word. It keeps building while triggers are disabled or held
off. The record's engine field gives every engine that fires at the trigger
sample, so it can be 3 in any mode.

A word gives at most one trigger, at its earliest candidate, when
``CTRL.ENABLE`` is set and the holdoff has run out. After a trigger in word n,
``HOLDOFF`` = h blocks triggers in words n+1 to n+h, invalid words included. Engines keep running
through the holdoff.

``HOLDOFF`` holds h in 32 bits, so a holdoff can last up to 2\ :sup:`32` - 1
words (3.82 s), which covers the slowest time bases. Release 1.0 had a 16-bit
field, ``HOLDOFF[15:0]`` (up to 65,535 words, 58.3 us), whose bits 31:16 read
as 0 and were ignored on a write. Release 1.1 widened it to ``HOLDOFF[31:0]``.
Every other rule for the field is unchanged, and a read returns the whole
field. The holdoff after word n uses the value of h in force for word n, so a
write while a holdoff runs sets only the holdoffs of later triggers.

Trigger timing
~~~~~~~~~~~~~~

The word that leaves the lanes' output registers in cycle c gives its trigger
in cycle c+4: ``trig_out`` and ``smp_trig`` are high in that cycle only. The
specification's bound is 8 cycles. The same word appears on ``smp_data`` in
cycle c+1,028, which is exactly 1,024 cycles after its ``smp_trig``.

Interpolation
~~~~~~~~~~~~~

The record gives the crossing's position i (the first sample at or beyond the
fire threshold) and a fraction f in 1/256 of a sample, counted from sample i-1
towards sample i. With T and S the value and sense of the firing engine's fire
threshold (engine A when both fire at i), and s the corrected samples:

==========  ========================  ========================
Sense       Numerator n               Divisor d
==========  ========================  ========================
rising      T - s[i-1]                s[i] - s[i-1]
falling     s[i-1] - T                s[i-1] - s[i]
==========  ========================  ========================

    f = 0 when d <= 0 or n <= 0, f = 255 when n >= d, and f = floor(256 * n / d) otherwise.

A crossing that lands exactly on the threshold (s[i] = T) gives a quotient of
256, which is reported as 255, 1/256 of a sample early, rather than wrapping
to 0. A divisor of 0 or less can only come from a threshold write that meets a
flat input, and reports 0. The top's copy of the threshold is used here, and
it takes effect at a different cycle than the lanes' copies (see `Changes
while running`_).

Time stamp
----------

The time stamp is a 64-bit count of core cycles, cleared by the core reset. A
record carries the count in the cycle in which its ``trig_out`` is high.

A write to ``TS_LO`` stores a staged low word. A write to ``TS_HI`` whose data
word is accepted at edge t loads the count with {``TS_HI`` data, staged low
word}, so the count holds that value in cycle t+3 and counts on from there.

Records
-------

=============  ============================  ====================
Bits           Trigger record                Read response
=============  ============================  ====================
[127:124]      4'h1                          4'h2
[123:78]       0                             0
[77:76]        engines: 1 A, 2 B, 3 both     0
[75:72]        position i                    0
[71:64]        fraction f                    0
[63:48]        time stamp [63:48]            0
[47:32]        time stamp [47:32]            register address
[31:0]         time stamp [31:0]             read data
=============  ============================  ====================

Trigger records queue in a 64-entry buffer (two 64x64 two-port SRAMs side by
side) behind the record output register, so 65 records can wait in all. A record that arrives when the buffer is full is dropped and counted in
``LOST``. The record stream can move one record per cycle, so with ``rec_ready``
held high no record is lost at one trigger a cycle. A record reaches the
buffer 10 cycles after its ``trig_out``, and the fill in that cycle decides
whether it is kept or dropped. With nothing ahead of it, it is in the record
output 13 cycles after its ``trig_out``.

A read response is held in a register of its own and is never dropped. It is
sent ahead of any queued trigger record, as soon as the record output is free,
and the next read waits in the decoder until this response has moved into the
record output register. Every accepted read is answered exactly once, in
command order. A response is in a free record output at most 4 cycles after
its header is taken for a top register, and 10 cycles for a lane register,
when no earlier read waits.

The record output holds ``rec_data`` and ``rec_valid`` stable until the record
is taken. ``rec_ready`` may change in every cycle, and each record is sent
exactly once.

Command packets
---------------

The command stream carries 32-bit words. A packet starts with a header word:

=========  ===================================================
Bits       Meaning
=========  ===================================================
[31:30]    operation: 1 write, 2 read, 0 and 3 are ignored
[29:16]    0
[15:12]    0
[11:8]     target: 0 top, 1 to 4 lane 0 to 3, 5 all lanes (writes only)
[7:0]      register index
=========  ===================================================

A write header is followed by exactly one data word. A read has no data word. Headers with operation 0 or 3 are one-word packets,
bits [29:12] are not checked, and a write to a target above 5 still takes its
data word.
Commands take effect in the order they are accepted. A read of an unmapped
register, or with target 5, or above 5, returns 0. A write to an unmapped or
read-only register is ignored. In every register, bits outside the listed
fields read as 0, and writes to them are ignored. A read response carries the
address as {4'b0, target, index}. A register that changes by itself (the top's
``STATUS``, ``TS_LO`` and ``LOST``, a lane's ``STATUS`` and ``ERRCNT``) is
sampled in one cycle between the acceptance of the header and the response,
which one is not specified.

``cmd_ready`` comes from a flop. The command input has a two-entry skid buffer,
and words are accepted at one per cycle. Only a read stalls the decoder. A
read waits in the decoder until the previous read's response has moved into
the record output register, and ``cmd_ready`` is low while it waits, as it is
for at least one cycle after each read header. A read that has started holds
nothing up, and the words behind it take effect after it. ``cmd_valid`` may
fall before its word is taken.

Top registers (target 0)
------------------------

=====  ==========  ======  ============  ==================================================
Index  Name        Access  Reset         Fields
=====  ==========  ======  ============  ==================================================
0x00   ID          RO      0x0054_5342   block identifier
0x01   CTRL        RW      0             [0] ENABLE, [2:1] MODE
0x02   HOLDOFF     RW      0             [31:0] holdoff in words (16 bits in release 1.0)
0x03   REORDER     RW      0xE4          [7:0] map[3..0], two bits each
0x04   THRESH0     RW      0             [11:0] value, [16] sense; A arm
0x05   THRESH1     RW      0             as THRESH0; A fire
0x06   THRESH2     RW      0             as THRESH0; B arm
0x07   THRESH3     RW      0             as THRESH0; B fire
0x08   TS_LO       RW      0             write: staged low word; read: count [31:0]
0x09   TS_HI       RW      0             write: loads the count; read: count [63:32] as
                                         stored by the last TS_LO read
0x0A   LOST        RW      0             [31:0] records dropped, saturating; a write clears
0x0B   STATUS      RO      -             [3:0] lane sample_valid, [4] queue empty, [5] queue full
=====  ==========  ======  ============  ==================================================

A write to ``THRESHt`` also writes ``THRESHt`` in all four lanes, so the two
copies agree. A read of ``TS_LO`` returns the count's low word and stores its
high word, and a following read of ``TS_HI`` returns that stored word, so the
pair forms one value. ``TS_HI`` reads 0 until the first read of ``TS_LO``.

Lane registers (targets 1 to 5)
-------------------------------

=========  ==========  ======  =======  =========================================================
Index      Name        Access  Reset    Fields
=========  ==========  ======  =======  =========================================================
0x00       CTRL        RW      0        [0] TRAIN (write 1 to start, writing 0 has no effect; reads 1
                                        while searching), [1] CHECK
0x01       STATUS      RO/W1C  0x20     [0] TRAINED, [1] OVERFLOW, [2] UNDERFLOW, [3] FRAMEERR,
                                        [4] RUNNING, [5] HOLD, [6] RESTART, [7] NOLOCK
0x02       DESKEW      RW      0        [5:0] delay in cycles; a write clears HOLD; reads back as
                                        written
0x03       MARK        RO      0        [6:0] counter value at the last mark, [8] a mark was seen
0x04       GAIN        RW      0x4000   [15:0]
0x05       OFFSET      RW      0        [12:0] two's complement
0x08-0x0B  THRESH0-3   RW      0        [11:0] value, [16] sense
0x10-0x28  SLIP0-24    RW      0        [2:0] slip of line 0 to 23, and of the frame line (24)
0x2F       PHASE       RW      0        [0] word phase
0x30-0x47  ERRCNT0-23  RO      0        [15:0] error count; a write clears it
=========  ==========  ======  =======  =========================================================

``STATUS`` bits 1, 2, 3 and 6 are sticky and are cleared by writing 1 to them.
An event in the same cycle as its clear leaves the bit set. ``OFFSET`` reads
back as 13 bits with zeros above.

``MARK`` holds a count only from the lane's present alignment and latency.
``MARK[8]`` is cleared a few cycles after a restart, and at once by a search's
result and by every ``SLIP`` or ``PHASE`` write. The marks of the two words
after such a change are not taken, because they may belong to the old
alignment. ``MARK[8]`` is then set by the first mark of the new alignment,
within 127 cycles and the line's latency, and software reads ``MARK`` only
once it is set.
``RUNNING`` shows that the elastic buffer is being read. ``HOLD`` shows that
``sample_valid`` is held low until ``DESKEW`` is written. ``RESTART`` shows that
the receive side has been reset since it was last cleared. A core reset alone
does not set ``RESTART``.

Changes while running
---------------------

Where requests meet on one register or resource, the outcome is as follows.

========================================  =============================================================
Case                                      Outcome
========================================  =============================================================
Trigger record and read response in the   The read response is sent first and never dropped. The trigger
same cycle                                record is queued, or counted in ``LOST`` if the queue is full.
Trigger record with the queue full        Dropped and counted in ``LOST``.
Read with the queue full                  Answered, ahead of the queued records.
Write to ``REORDER``, ``CTRL``,           In force from trigger slot t+5 for ``CTRL`` and ``HOLDOFF``,
``HOLDOFF`` or a ``THRESH`` while         t+7 for ``REORDER``, t+3 for the top's copy of a ``THRESH`` and
running                                   t+11 for the lanes' copies, where t is the edge that accepted
                                          the data word and a trigger slot is the cycle in which a word
                                          would raise ``trig_out``. Earlier slots use the old value.
Threshold write while an engine is        The top uses the new value and the lanes the old one in slots
armed                                     t+3 to t+10. A crossing that results is reported with the
                                          fraction rules above, so a divisor of 0 or less gives 0.
Write to ``SLIP`` or ``PHASE`` during a   The search's result overwrites it.
search
``TRAIN`` write in the cycle in which a   The result is dropped. ``SLIP0`` to ``SLIP24``, ``PHASE`` and
search writes its result                  ``NOLOCK`` keep their earlier values until the new search ends,
                                          ``TRAINED`` is cleared and the new search starts.
Write to ``DESKEW`` while running         The lane's words follow the new delay from cycle t+10 at its
                                          output, where t is the edge at which the lane takes the write.
                                          Words of the lane are lost or repeated for up to
                                          ``DESKEW_DEPTH`` cycles, and ``sample_valid`` may drop.
Write to ``TS_HI``                        Exact, as in `Time stamp`_.
Write to ``LOST`` as a record is lost     The count is cleared, and the record is counted after it.
========================================  =============================================================

Resets
------

There are five resets, one for each clock domain. Each may change at its pin
at any time, both of its edges pass a synchronizer in its own domain, and its
clock must run while it is asserted.

===============  ===========  =============================================================
Reset            Minimum      Effect
===============  ===========  =============================================================
``core_rst_n``   32 core      Clears every core-side register of the top and the lanes to its
                 cycles       reset value. The queue is emptied, the time stamp is 0, training,
                              slips and deskew are cleared, and every lane sets ``HOLD``. Each
                              lane's elastic buffer stops on both sides, so the link's write
                              side also returns to its start state.
``rx_rst_n<k>``  32 rx_clk    Resets lane k's capture side and the write side of its elastic
                 cycles       buffer. The read side sees it within 8 core cycles, stops, and
                              sets ``HOLD`` and ``RESTART``. ``sample_valid`` of lane k is low
                              within 8 core cycles after ``rx_rst_n<k>`` falls. Configuration,
                              slips, ``PHASE``, gain and offset are kept. The other lanes and
                              the top carry on.
===============  ===========  =============================================================

While either side of an elastic buffer is in reset, both of its pointers are
held at 0 and the read side delivers nothing. Each side's reset reaches the
other through a synchronizer, and the write side does not clear its pointer
until the read side has stopped, so no pointer jumps while the other side is
reading. After both resets end, the buffer starts by the normal start rule.

This holds for a reset of minimum length that is asserted in any cycle of a
restart, including the cycles in which the first pointer values cross between
the clocks. Every such restart leaves the lane's delay within one cycle of its
earlier value and sets neither ``OVERFLOW`` nor ``UNDERFLOW``. A link whose
clock runs slow sets ``UNDERFLOW`` once its buffer has drained, and never
``OVERFLOW``, also across restarts. The testbench's ``rx_reset`` run checks
this. After its fixed restarts it gives ``rx_rst_n<k>`` alone (each k), all
four together, ``core_rst_n`` alone and ``core_rst_n`` with all four, each
twice, with the second reset 0 to 15 cycles after the first has ended.

No port accepts a transfer while the logic behind it is in reset.
``cmd_ready``, ``rec_valid``, ``trig_out`` and ``smp_trig`` work as normal in
the cycle in which ``core_rst_n`` falls and in the 3 cycles after it, and are
low from the fourth. A lane's ``sample_valid`` and ``cfg_rvalid`` fall 2
cycles after the edge that takes its ``core_rst_n`` low. A transfer in those
cycles is discarded by the reset. ``cmd_ready`` rises within 8 cycles after
``core_rst_n`` rises (4 cycles in this design). The first word accepted after that is
processed normally. ``rec_valid``, ``trig_out`` and ``smp_trig`` are low in
reset and until the first trigger or response. A link's data is not written
into its elastic buffer while its receive side is in reset, and after the
reset ends the first entries are written by the start rule.

After a restart of link k alone, lane k's delay can differ by one core cycle
from before, since the synchronizers may resolve differently. Its words would
then mix with the other lanes' in the wrong order, so ``sample_valid`` of lane
k stays low (``HOLD``) until ``DESKEW`` is written again, and the top fires no
trigger in that time. Software reads ``STATUS.RESTART`` and waits until lane
k's ``MARK[8]`` is set again. ``HOLD`` is set when the read side sees the
reset, and a ``DESKEW`` write before the link has restarted would release it
with a value from before the restart, so ``DESKEW`` is written only after
``MARK[8]`` is set again. Once lane k's ``MARK[8]`` is set, software
recomputes every lane's ``DESKEW`` from the four ``MARK`` values and writes
each one that changed, lane k's last, while lane k still holds its words
invalid. Slips stay valid, since the skew within a link does not
change, though training can be repeated.

``smp_data`` is undefined after reset until 1,028 cycles after the first valid
words. No control output (``cmd_ready``, ``rec_valid``, ``trig_out``,
``smp_trig``, ``cfg_rvalid``, ``sample_valid``) is unknown after reset.
