Weser-RX interface
==================

This document specifies what is seen at the ports and registers of ``weser_rx``. The
processing behind them is specified in the specification (``doc/plan.rst``).

Ports
-----

====================  ===  =====  =====  ======================================================
port                  dir  width  clock  function
====================  ===  =====  =====  ======================================================
``clk``               in   1             core clock, 115 MHz
``rst_n``             in   1             core reset, active low, asynchronous assertion
``s_axis_tdata``      in   32     clk    I in [11:0], Q in [27:16], two's complement
``s_axis_tuser``      in   4      clk    branch in [3], carrier 0 to 5 in [2:0]
``s_axis_tlast``      in   1      clk    last sample (509) of the frame on that stream
``s_axis_tvalid``     in   1      clk    sample valid
``s_axis_tready``     out  1      clk    slice accepts a sample
``m_axis_tdata``      out  16     clk    soft bits of one symbol: first bit [7:0], second [15:8]
``m_axis_tuser``      out  12     clk    erased [11], carrier [10:8], burst symbol [7:0]
``m_axis_tlast``      out  1      clk    last beat of a carrier's burst
``m_axis_tvalid``     out  1      clk    beat valid
``m_axis_tready``     in   1      clk    decoder accepts a beat
``irq``               out  1      clk    error-record and drain-window interrupt, active high,
                                         level
``pclk``              in   1             APB clock, 50 MHz, asynchronous to ``clk``
``presetn``           in   1             APB reset, active low, asynchronous assertion
``paddr``             in   12     pclk   byte address; [1:0] are ignored
``psel``              in   1      pclk   APB4 select
``penable``           in   1      pclk   APB4 enable
``pwrite``            in   1      pclk   write
``pwdata``            in   32     pclk   write data
``pstrb``             in   4      pclk   byte strobes of a write
``pprot``             in   3      pclk   ignored
``prdata``            out  32     pclk   read data, valid with ``pready``
``pready``            out  1      pclk   transfer ends
``pslverr``           out  1      pclk   transfer failed (core in reset), valid with ``pready``
``scan_en``           in   1             scan shift enable, 0 in functional mode
``test_mode``         in   1             test mode, 0 in functional mode
``scan_in``           in   8             scan chain inputs, chains 0 to 6 on ``clk``, 7 on ``pclk``
``scan_out``          out  8             scan chain outputs, tied low in the RTL
====================  ===  =====  =====  ======================================================

Both AXI4-Stream ports follow the AXI4-Stream handshake: a beat moves in a cycle where
``tvalid`` and ``tready`` are both high, and a valid beat holds its payload until it moves.

``pready`` and ``pslverr`` are high only in the cycle that ends a transfer, and low
whenever ``psel`` is low.

While the core is in reset (``rst_n`` low, and until the second ``clk`` edge after its
release) ``s_axis_tready``, ``m_axis_tvalid`` and ``irq`` are low. ``s_axis_tready`` rises
at the third ``clk`` edge after ``rst_n`` rises, so the first sample can be accepted at the
fourth. The slice accepts at most one sample in any 12 consecutive cycles and drops the
samples of a stream until that stream's first ``s_axis_tlast`` after a core reset.

Soft-bit stream
~~~~~~~~~~~~~~~

Each drained carrier produces, in carrier order 0 to 5, either 220 beats (burst symbols
110 down to 1, then 121 up to 230) or a single erased beat (symbol 0, data zero). The
erased bit of a 220-beat burst is valid on its last beat and zero on the others. A
positive soft bit means that the bit is more likely 0.

Registers
---------

All registers are 32 bits wide. Unmapped addresses read as zero and ignore writes.
``pslverr`` is set only for an access that meets a core reset. Writes honour ``pstrb``.
The error-record bank follows the layout of the RERI error-record bank (ENGAGE-V: A
RERI-Compliant RISC-V Module for RAS in Space Applications, section II.A, Table I), with
each 64-bit register seen as two 32-bit words, the low one first. Fields of the high words
that are not listed read zero.

General registers
~~~~~~~~~~~~~~~~~

=======  ================  ======  ==============================================================
offset   name              access  content (reset value)
=======  ================  ======  ==============================================================
0x000    ``ID``            RO      0x5752_0006
0x004    ``CONFIG``        RO      ``FF_TAPS`` [2:0], number of error records [7:4] (4)
0x008    ``STATUS``        RO      drain active [0], correlator active [1], drain window
                                   missed [2], ``taps_valid`` [13:8], ``timing_valid``
                                   [21:16] (0)
0x00C    ``FRAMES``        RO      drains started since reset, wraps (0)
0x010    ``ERASED``        RO      bursts erased since reset, wraps; counts each erased burst
                                   once, at the edge that follows the handshake of its last
                                   beat (0)
0x014    ``DRAIN_MAX``     RW      largest slot drain in cycles since cleared; any write with
                                   a ``pstrb`` bit set clears (0)
0x018    ``LOST``          RW      events lost (queue full or no record), saturates at 65,535;
                                   any write with a ``pstrb`` bit set clears (0)
0x01C    ``ERASED_LAST``   RO      carrier ``i`` erased in the last drain [i] for i = 0 to 5,
                                   frame number of that drain [31:16] (0)
=======  ================  ======  ==============================================================

``ID`` holds 0x5752 in bits [31:16] and the function's revision in bits [15:0]: 1 for
release 1.0, 2 for release 1.1 and for release 1.2 (a speed grade of release 1.1's function),
3 for release 1.3 and for release 1.4 (release 1.3's function in a compact outline), 4
for release 1.5, 5 for release 1.6 and 6 for release 1.7. ``ERASED_LAST`` exists from release 1.1; release 1.0 reads zero at its
offset. ``STATUS`` bit [2] exists from release 1.3; earlier releases read it as 0.

In ``STATUS``, ``timing_valid`` [c] sets when the correlator writes carrier ``c``'s result
and clears at the edge that follows the handshake of carrier ``c``'s last beat.
``taps_valid`` [c] sets at the end of carrier ``c``'s write-back and clears only with a
core reset.

The slot drain counts cycles from the handshake of the frame's last ``s_axis_tlast`` to the
acceptance of the frame's last soft-bit beat. Every ``s_axis_tlast`` handshake of carriers 0
to 5 restarts the count, a stream's first after a core reset and one that closes a late
frame included. Those of carriers 6 and 7 (``s_axis_tuser[2:0]`` of 6 or 7) do not. From
release 1.5 a handshake that overtakes a running drain defers its restart (Overtaken drain,
below).

``ERASED_LAST`` describes the most recently completed drain. Bit ``i`` equals the erased
flag (``m_axis_tuser[11]``) of carrier ``i``'s last beat in that drain. It is therefore set
for the single beat of a carrier erased before its drain and for a 220-beat burst erased
during its passes, and is 0 for a carrier that left no beat. Bits [31:16] hold bits [15:0]
of ``FRAMES`` at the update, which is the number of that drain since the core reset and the
frame number that the error records log. Bits [15:6] read zero.

The register takes its new value at the same ``clk`` edge as ``DRAIN_MAX``: the edge that
follows the handshake of the drain's last beat (carrier 5, ``m_axis_tlast`` high), so a
core access one cycle after that handshake still reads the earlier value. A core reset
clears it. A drain cut short by a core reset never updates it, so it reads zero until the
next drain ends.

Drain window (release 1.3). The decoder must take a slot's soft bits within 2,000 cycles
of the drain's start. ``STATUS`` bit [2], drain window missed, is 1 exactly while
``DRAIN_MAX`` holds a figure above 2,000. So:

* it sets at the ``clk`` edge at which ``DRAIN_MAX`` takes the figure of a drain longer than
  2,000 cycles: the edge that follows the handshake of the drain's last beat (carrier 5,
  ``m_axis_tlast`` high), when the drain has ended, and the same edge as ``ERASED_LAST``. A
  drain of 2,000 cycles never sets it, and one of 2,001 does. A core access one cycle after
  that handshake (the setting cycle) still reads the earlier value, 0.
* it stays set until a write that clears ``DRAIN_MAX``, or a core reset.
  A write that meets the setting edge is applied first, then the drain's figure, so the
  bit then reads 1, as ``DRAIN_MAX`` reads that drain's figure.
* a drain cut short by a core reset never sets it: the reset clears ``DRAIN_MAX`` and the
  cut drain never updates it.
* a write that clears it while a long drain still runs leaves it 0 until that drain ends;
  the drain's figure then sets it again, since ``DRAIN_MAX`` takes it.
* ``DRAIN_MAX`` counts from the handshake of a frame's last ``s_axis_tlast``. In releases
  1.0 to 1.4 the next such handshake restarts the count: a drain still running at the next
  handshake is counted from there, and a drain whose last beat's handshake falls in the
  same cycle as that handshake leaves a figure of 0. Neither sets the bit unless its counted
  part passes 2,000 cycles. This is a known miss of the count in those releases; release 1.5
  mends it (below).

Overtaken drain (release 1.5). A drain is overtaken when an ``s_axis_tlast`` handshake falls
while it runs: from the first cycle in which ``STATUS`` bit [0] (drain active) reads 1 for
that drain up to and including the cycle of its last beat's handshake (carrier 5,
``m_axis_tlast`` high). From release 1.5:

* such a handshake does not restart the count. The count runs on to the end of the
  overtaken drain, and ``DRAIN_MAX``, ``STATUS`` bit [2] and ``irq`` take the drain's whole
  figure, the cycles from its own frame's last ``s_axis_tlast`` handshake to its last beat's
  handshake, at the edge that ends the drain, as for any drain.
* the restart that the handshake would have made is deferred to that edge. The next
  drain's figure is then counted as if the next frame's last ``s_axis_tlast`` handshake had
  fallen in the overtaken drain's last beat's cycle: it is exactly right when the two
  handshakes fall in the same cycle, and k cycles short when the last beat's handshake came
  k cycles after the next frame's last ``s_axis_tlast`` handshake.
* a handshake in the cycle after the last beat's handshake, or later, restarts the count
  as in every release, and so does one while no drain runs.
* a handshake before the drain's first active cycle, its ``drain_start`` cycle included,
  does not overtake it. It restarts the count at once, so that drain's figure is counted
  from the later handshake.
* a drain with no handshake since the last restart is counted from that restart.
* a drain of 2,000 cycles leaves ``STATUS`` bit [2] clear and one of 2,001 sets it, whether
  or not it was overtaken.
* a core reset clears the deferred restart with the count; a write to ``DRAIN_MAX`` does
  not touch the count or the deferred restart.

Releases 1.0 to 1.4 keep the earlier count. A drain is at least 6,120 cycles long before the
next frame's last ``s_axis_tlast`` can overtake it at the real input rate (510 samples a frame
at one sample in 12 cycles), so an overtaken drain is always one that misses the window.

``irq`` is high while this bit is set, as well as while a valid record has a class whose
signalling bit is set (below). It rises after the setting edge with the bit, and falls
after the edge of the clearing write or with the core reset.

Overrun window (releases 1.6 and 1.7). A carrier's burst can be erased by a buffer write into
its region, which its two streams write from sample 17 of a frame, from the drain's start until
the engine forms the burst's last beat. That beat is formed at least one cycle before it is
first offered on ``m_axis``, and while ``m_axis_tready`` is low the engine forms a beat only
into a free place of the demapper's two-beat output buffer, so a burst whose last beat is
offered, or waits behind the offered beat, stays whole. An erased burst shows its erasure on
its last beat's erased flag, in one count in ``ERASED`` and its bit in ``ERASED_LAST``, and in
one ``OVERRUN`` record (class UED, reader 2), which one write that erases the pending and the
next burst at once logs for both (below). A write by a stream that has already delivered its
``s_axis_tlast`` for the frame erases the carrier's next burst, also when it comes after the
current burst's last beat is formed, and while the current burst is pending it erases that
burst as well (release 1.7). Each write that erases a burst not yet erased logs one ``OVERRUN``
event, also when it erases both, and a write whose bursts are already erased logs none. Release
1.6 erases only the pending burst in that case, and the next burst only if the stream writes
again after the pending burst's last beat is formed. Releases 1.0 to 1.5 keep a burst open to
erasure until the cycle after its last beat's handshake, and log a write that comes after the
last beat is formed while the burst leaves unflagged and uncounted.

Word 137 (release 1.6). A carrier is correlated once both its streams have written word 137
(sample 283) in the frame. A stream whose frame ends with ``s_axis_tlast`` on sample 283
leaves no mark, so the carrier's next frame is correlated and processed as usual. In
releases 1.0 to 1.5 such a frame leaves the mark set, and the carrier's burst of the next
frame is erased with ``NO_TIMING`` (``timing_valid`` of the carrier stays 0).

Error-record bank
~~~~~~~~~~~~~~~~~

=======================  =====================  ======  =========================================
offset                   name                   access  content (reset value)
=======================  =====================  ======  =========================================
0x100, 0x104             ``vendor_n_imp_id``    RO      low 0x5752_0006 (as ``ID``), high 0
0x108, 0x10C             ``bank_info``          RO      records [7:0] (4), layout version [15:8] (1)
0x110, 0x114             ``valid_summary``      RO      record ``i`` valid in bit ``i`` (0)
0x140 + 64i, +4          ``control_i``          RW      see below (0x0000_000D)
0x148 + 64i, +4          ``status_i``           RW1C    see below (0)
0x150 + 64i, +4          ``addr_i``             RO      word address [8:0], buffer [11:9] (0)
0x158 + 64i, +4          ``info_i``             RO      carrier [2:0], reader [5:4], syndrome
                                                        [14:8], frame number [31:16] (0)
0x160 + 64i, +4          ``suppl_info_i``       RO      0
0x168 + 64i, +4          ``timestamp_i``        RO      cycle count at the first event, 48 bits:
                                                        low word [31:0], high word [15:0] (0)
=======================  =====================  ======  =========================================

``control_i``: logging enable [0] (reset 1), CE signals ``irq`` [1] (reset 0), UED
signals [2] (reset 1), UEC signals [3] (reset 1). A record whose logging enable is 0 takes
no new event and is not replaced.

``status_i``: valid ``V`` [0], ``CE`` [1], ``UED`` [2], ``UEC`` [3], ``MO`` [4] (an
earlier record was replaced), error code [15:8], corrected-error count [31:16]. Writing 1
to bit 0 clears the whole record (status, address, information and timestamp). Other bits
ignore writes.

Reader codes in ``info_i``: 0 engine, 1 correlator, 2 writer, 3 sequencer. The syndrome is
``{P, S[5:0]}`` of the buffer word, zero for events that name no word. The frame number is
the count of ``FRAMES`` when the event was logged. The cycle counter starts at zero after a
core reset.

``irq`` is high while a valid record has a class whose signalling bit is set, and from
release 1.3 also while ``STATUS`` bit [2] is set.

Where requests meet
-------------------

=====================================================  ===========================================
case                                                   outcome
=====================================================  ===========================================
buffer write and an engine or correlator read on the   the write is performed, the reader stalls
same buffer in one cycle                               one cycle and reads the word afterwards
two buffer events in one cycle                         both are queued, lower buffer index first
buffer events, an overrun and an erasure in one cycle  queued in that order; a fifth event in the
                                                       full queue is lost and counted in ``LOST``
an event for a word that a valid record names          merged into that record (class raised,
                                                       CE count increased)
a fifth record needed                                  replaces the lowest-index record of the
                                                       lowest class below the new one, with
                                                       ``MO``; else the event is lost
APB access while the bank has an event to log          the access is performed first; the event
                                                       is logged in a later cycle, so a read
                                                       shows the state before it and a clear
                                                       happens before it
write to ``DRAIN_MAX`` as a drain ends                 the clear is applied first, then the new
                                                       drain's figure
write to ``DRAIN_MAX`` at the edge that ends a drain   (release 1.3) ``DRAIN_MAX`` reads the drain's
longer than 2,000 cycles                               figure and ``STATUS`` bit [2] reads 1 from that
                                                       edge on; ``irq`` rises with it
write to ``DRAIN_MAX`` at the edge that ends a drain   (release 1.3) ``DRAIN_MAX`` reads the drain's
of 2,000 cycles or fewer                               figure and ``STATUS`` bit [2] reads 0
read of ``STATUS`` in the setting cycle of bit [2]     (release 1.3) the read returns bit [2] as 0;
                                                       the next read returns 1
core reset during a drain past 2,000 cycles            (release 1.3) ``STATUS`` bit [2] and ``irq``
                                                       read 0 from the reset on, and the cut drain
                                                       never sets the bit
``s_axis_tlast`` handshake while a drain runs, up to   (release 1.5) the drain's whole figure is
and including its last beat's handshake                taken at its end; the count restarts at
                                                       that edge, so the next figure is k cycles
                                                       short for a last beat k cycles after the
                                                       handshake
``s_axis_tlast`` handshake in the cycle after a        the count restarts from that handshake, as
drain's last beat                                      in every release
write to ``DRAIN_MAX`` at the edge that ends an        (release 1.5) the clear is applied first,
overtaken drain, or one cycle later                    then the drain's whole figure; a write one
                                                       cycle later clears it; the next drain's
                                                       count is not touched
core reset at the edge that ends an overtaken drain,   (release 1.5) ``DRAIN_MAX``, ``STATUS`` bit
or one cycle later                                     [2] and the deferred restart clear; the next
                                                       drain is counted from the next frame's last
                                                       ``s_axis_tlast`` handshake after the reset
write to ``LOST`` as an event is lost                  the clear is applied first, then the count
read of ``ERASED_LAST`` in the cycle of its update     the read returns the value before the
                                                       update; at the APB port a read that
                                                       overlaps the update returns the whole
                                                       earlier or the whole new word, never a mix
core reset during a drain                              ``ERASED_LAST`` reads zero from the reset
                                                       on, and the cut drain leaves it unchanged
drain in which a buffer write erases a burst           the overrun carrier's bit is set, whether
                                                       it leaves a single erased beat or a
                                                       220-beat burst with the erased flag
buffer write into a carrier's region after its last    (release 1.6) the burst leaves whole:
beat is formed, before that beat's handshake           erased flag 0, no record, no count in
                                                       ``ERASED``, its ``ERASED_LAST`` bit 0;
                                                       a stream that has delivered its next
                                                       frame erases the next burst instead
write by a stream that has delivered its next frame    (release 1.7) both bursts are erased; the
while its carrier's burst is pending                   next leaves as a single erased beat, and
                                                       one ``OVERRUN`` event is logged unless
                                                       both were erased already
correlator and engine on the read path                 never at once: a carrier that becomes
                                                       ready during a drain is skipped, and a
                                                       drain waits until the correlator is idle
correlator result and engine on the state memory       the correlator writes only while no drain
                                                       runs
APB access during a core reset                         ends at once with ``pslverr``, no effect;
                                                       an access that the core had already
                                                       performed and acknowledged when
                                                       ``rst_n`` asserted may end normally, and
                                                       the reset then clears a written register
=====================================================  ===========================================
