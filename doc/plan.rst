Weser-RX specification
======================

Weser-RX is one receiver slice of a TETRA base-station baseband ASIC. It equalizes and
demodulates the uplink normal bursts of six pi/4-DQPSK carriers, each received on two
diversity branches, and passes soft bits to the channel decoder. The slice is hardened as
one flat IHP SG13G2 block, ``weser_rx``, clocked at 115 MHz, with eight SRAM macros and
about 32,000 placed cells.

The ports and registers are specified in ``doc/interface.rst``. The review of this plan is
kept in ``doc/design_review.rst``, and the integration notes for the chip are in
``doc/integration.rst``.

Every number in this document that the reference model uses is given once, here. The model
(``model/``) and the RTL must agree bit for bit on every soft bit, flag and record field.

Rates and the slot frame
------------------------

The symbol rate is 18 ksymbol/s and a slot lasts 255 symbols. The channelizer delivers
twelve streams (six carriers, two branches) at two samples per symbol, so each stream
carries 510 samples a slot. At 115 MHz one slot lasts 1,629,166 core cycles, and the slice
sees one input sample every 266 cycles on average.

The slice's frame starts 4 symbols after the air slot starts. ``s_axis_tlast`` marks the
last sample (sample 509) of the frame on each stream. A normal uplink burst of 231 symbols
(burst symbols 0 to 230) then lies at frame symbols 13 to 243 when its timing offset is
zero. Its 11-symbol midamble is at burst symbols 110 to 120. Eleven frame symbols follow
the burst: 4 for the timing search, 4 for the matched filter's delay, 1 for the
feedforward window and 2 of margin.

Within a frame, sample ``n`` (0 to 509) of a stream belongs to frame symbol ``n / 2``.
Half-symbol positions in the rest of this document are sample indices ``n``.

Sample input and matched filter
-------------------------------

A sample beat carries 12-bit I in ``s_axis_tdata[11:0]`` and 12-bit Q in
``s_axis_tdata[27:16]``, both two's complement. ``s_axis_tuser[3]`` is the branch ``b``
and ``s_axis_tuser[2:0]`` the carrier ``c`` (0 to 5). The stream number is
``2c + b``. Beats with carrier 6 or 7 are accepted and dropped. The other bits of
``s_axis_tdata`` are ignored.

The channelizer's gain control should deliver a symbol amplitude (after its own pulse
shaping) of about 870 LSB, which puts the filtered symbol points near the decision
amplitude of 256. The engine adapts its gain over a range of about 300 to 1,500 LSB. Below
300 LSB the error signs follow the decisions and the taps wander.

The filter ``mf`` is a 17-tap root-raised-cosine filter (roll-off 0.35) at two samples per
symbol with symmetric integer taps:

=====  ====  ====  =====  ====  ====  =====  =====  ====
h[0]   h[1]  h[2]  h[3]   h[4]  h[5]  h[6]   h[7]   h[8]
=====  ====  ====  =====  ====  ====  =====  =====  ====
2      9     -24   24     53    -126  -79    568    1024
=====  ====  ====  =====  ====  ====  =====  =====  ====

with ``h[16-k] = h[k]``. The taps are the continuous pulse at ``t = (k - 8) / 2`` symbols,
scaled so that ``h[8]`` is 1024 and rounded. Their sum is 1878, so the DC gain from input
to output is 0.4585.

For sample ``n >= 16`` of a frame the filter forms, separately for I and Q,

::

   acc  = sum over k = 0..16 of h[k] * x[n - k]
   y(n - 8) = sat10((acc + 2048) >> 12)

where ``>>`` is an arithmetic shift (floor) and ``sat10`` clips to -512 to 511. This is
round-half-up with saturation, the rounding used everywhere in the slice. Only samples of
the current frame enter the sum, so no state crosses a frame boundary and the first frame
after a reset is filtered exactly like every other frame.

The history of the last 16 samples of each of the 12 streams is kept in ``u_mf_ram``
(256 x 48). Word ``8 * stream + (n mod 16) / 2`` holds samples ``n`` with ``n`` even in
bits [23:0] and ``n + 1`` in bits [47:24], I in the low 12 bits of each half. A new
sample is written through the macro's bit mask into its half. The filter reads eight words
and runs one serial complex multiply-accumulate, using the symmetry (pre-adding
``x[n-k] + x[n-16+k]``). It accepts at most one sample in any 12 consecutive cycles, and
``s_axis_tready`` is low while it is busy. The filter's output reaches the slot writer at
most 16 cycles after the sample's handshake.

Slot buffers
------------

Six 512 x 64 macros hold the filtered frame. Buffer ``2p + b`` (``u_slot_buf[2p+b]``)
holds branch ``b`` of carriers ``2p`` and ``2p+1``. Carrier ``2p + c`` uses addresses
``256c + s`` for frame symbol ``s``. Word ``s`` holds ``y(2s)`` and ``y(2s+1)``. It is
written when ``y(2s+1)`` leaves the filter, that is after input sample ``2s + 9``, for
``4 <= s <= 250``. Words 0 to 3 and 251 to 255 of each region are never written, so a
stream never writes outside its own 256 words.

Word format:

=========  =====================================================
bits       content
=========  =====================================================
[9:0]      I of y(2s)
[19:10]    Q of y(2s)
[29:20]    I of y(2s+1)
[39:30]    Q of y(2s+1)
[45:40]    Hamming check bits c1, c2, c4, c8, c16, c32 (bit 40 is c1)
[46]       overall parity
[63:47]    written as zero, ignored on read
=========  =====================================================

SEC-DED code. The 40 data bits ``D[39:0]`` take the Hamming positions 1 to 46 that are
not powers of two, in increasing order (``D[0]`` at position 3, ``D[1]`` at 5, ``D[2]`` at
6, ``D[3]`` at 7, ``D[4]`` at 9 and so on up to ``D[39]`` at 46). Check bit ``c(2^j)`` is
the XOR of the data bits whose position has bit ``j`` set. The overall parity bit makes
the XOR of bits [46:0] zero. On a read, the syndrome ``S`` is the XOR of the stored and
recomputed check bits, and ``P`` is the XOR of bits [46:0].

An uncorrectable word passes its stored data bits on unchanged.

==========  =======  =============================================================
S           P        outcome
==========  =======  =============================================================
0           0        clean
0           1        bit 46 flipped, data good, corrected event
1 to 46     1        bit at position S flipped; a data bit is corrected, corrected event
47 to 63    1        uncorrectable event
nonzero     0        uncorrectable event (two bits flipped)
==========  =======  =============================================================

Each ``slot_port`` owns its macro. A write from the slot writer always wins the port.
A read that meets a write in the same cycle is not performed, and the reader stalls for
that cycle. Reads return data in the cycle after the address, captured in flops placed at
the macro's pins with no logic before them. Decoding takes the following cycle. Each
decoded read reports an event to the error-record bank when it is not clean.

Framing and the drain trigger
-----------------------------

The filter keeps, for each stream, a sample count and a ``synced`` flag. The slot writer
``slot_wr`` keeps two more flags for each stream, ``delivered`` and ``late``.

* After a core reset every stream is not synced. Its samples are accepted and dropped, and
  its first ``s_axis_tlast`` makes it synced. The next sample is sample 0 of its first
  frame.
* A synced stream counts its samples. The count saturates at 511. Samples beyond 509 are
  not written.
* A ``s_axis_tlast`` ends the stream's frame. If the stream is ``late`` (see below), it
  only clears ``late`` and restarts the count, and the frame is not counted as delivered.
  Otherwise it sets ``delivered``, and the frame's count is good only when it is exactly
  510. The count restarts at 0. A stream that ends two frames before a drain is judged by
  the later one.

The drain of the current frame starts when any of these holds:

* all 12 streams have ``delivered``;
* 4,096 cycles have passed since the eighth stream set ``delivered`` (short time-out);
* 16,384 cycles have passed since the first stream set ``delivered`` (long time-out).

The drain also waits until the filter and the writer are idle and the correlator is idle. A
stream sets ``delivered`` 15 cycles after its ``s_axis_tlast`` handshake, and the drain
then waits up to three cycles for a sample in the filter and writer. With the drain's start
counted as under Drain cycle count, the short time-out therefore starts the drain 4,112 to
4,115 cycles after the handshake of the eighth stream to set ``delivered``, and the long
time-out 16,400 to 16,403 cycles after that of the first, or later while the correlator or
an earlier drain is still running.

At the drain's start every synced stream that has neither ``delivered`` nor closed a
``late`` frame since the previous drain is marked ``late``. All ``delivered`` flags clear
and the frame number advances. A stream that closed a late frame is not marked again,
because its samples already belong to the next frame. The ``s_axis_tlast`` of a stream
marked ``late`` closes the late frame when its handshake comes after the drain's start or
up to 15 cycles before it. A carrier is erased by framing when either of its streams was
not delivered, or delivered a count other than 510. An erased carrier produces one output
beat and is logged with error code ``FRAMING``.

At the real input rate the twelve ``s_axis_tlast`` beats of a frame arrive within one round
of 3,194 cycles. An early ``s_axis_tlast`` (508 samples) erases only its own carrier,
because the short time-out runs from the eighth ``s_axis_tlast`` and not the first. A
missing ``s_axis_tlast`` leaves the drain to the short time-out. A late one (512 samples)
finds its stream marked ``late``, so it closes the old frame and does not count for the
next one. The long time-out covers the case in which fewer than eight streams deliver.

Overrun. A carrier's burst is pending from the drain's start until the engine forms its last
beat, the beat that carries the burst's erased flag (symbol 230 of a processed burst, or the
single beat of an erased carrier). A beat is formed in the cycle in which the engine hands it
to the demapper's two-beat output buffer, at least one cycle before it is first offered on
``m_axis``. A buffer write into a carrier's region erases that carrier's burst of the current
frame when the carrier is pending, or when the writing stream has already delivered its
``s_axis_tlast`` for the frame (it is writing its next frame before the drain has started);
that erasure belongs to the carrier's next burst, also when the write comes after the current
burst's last beat is formed. A write is judged in the cycle in which its sample reaches the
writer, two cycles before the buffer word is written. Once the last beat is formed the burst's
data has been read, so a later write leaves it whole. The writer logs one ``OVERRUN`` event for
each write that erases a burst not yet erased, the erased burst carries the flag, and the new
frame's data is written normally. In releases 1.0 to 1.5 a burst stays pending until the cycle
after its last beat's handshake. The first write of a frame happens at sample 17, about 54,000
cycles after the frame starts at the real rate. The slice therefore tolerates output
back-pressure that holds the drain for up to 50,000 cycles without loss. Longer back-pressure
erases the overtaken bursts whose last beats are not yet formed and never lets them leave
unflagged.

Input spacing for a compressed testbench. The slice works for any spacing allowed by
``s_axis_tready``. A testbench that compresses a frame must leave the next frame's sample
17 of every stream later than the end of the drain (about 2,000 cycles after the frame's
last ``s_axis_tlast``) if it expects no overrun, and must keep the samples of one frame
interleaved so that the twelve ``s_axis_tlast`` beats fall within 4,096 cycles of the
eighth.

Training correlator
-------------------

The correlator ``corr`` finds each carrier's timing offset, frequency offset and the
carrier phase of each branch from the midamble. It runs for a carrier as soon as both
streams of that carrier have written word 137 (that is, after their input sample 283) and
no drain is active. A stream's mark is set by its write of word 137 and cleared by its
``s_axis_tlast``, and a carrier is ready when the second of its two marks sets. A beat that
writes word 137 and carries ``s_axis_tlast`` (a frame or a late frame closed on sample 283)
leaves its stream's mark clear. In releases 1.0 to 1.5 such a beat leaves the mark set
into the next frame. Carriers
are served in increasing order among those ready. If a drain is still active (long
back-pressure) when a carrier becomes ready, the correlator skips that carrier for this
frame. A carrier without a correlator result from its own frame is erased at the drain. The
correlator is clocked through its own clock gate, and it reads the buffers through the same
read path as the engine, which has its own gate enabled while either of them runs.

A carrier's run takes 296 cycles from the cycle in which the correlator takes the carrier
to the cycle in which it writes the result, both included, and ``STATUS`` bit 1 is set in
all but the first. The run takes one cycle more for each bit by which the CORDIC shifts its
input (``s`` below), and one more for each buffer write into the carrier's two buffers while
it runs (the four streams of its pair write there), since such a write stops the whole
correlator for its cycle. The next ready carrier is taken in the
cycle after the result is written. A drain that falls due waits until the correlator is
idle and no carrier is ready, and then starts two cycles after the last result is written,
so six runs in a row can hold it for about 1,800 cycles.

Midamble. The burst carries the 22-bit training sequence
``1101000011101001110100`` on burst symbols 110 to 120. The dibit of a symbol sets its
phase change: ``00`` is +pi/4, ``01`` is +3pi/4, ``10`` is -pi/4 and ``11`` is -3pi/4.
Relative to symbol 110 the midamble's phases are ``q_m * pi/4`` with

========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
m         0    1    2    3    4    5    6    7    8    9    10
========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
q_m       0    3    4    5    2    1    0    3    0    3    4
========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Timing search. For each timing offset ``t`` from -8 to +8 half symbols and each branch
``b``, the correlator sums the raw buffer samples ``x_b[n_m]``, ``n_m = 246 + 2m + t``,
rotated by ``-q_m * pi/4``. Rotations by multiples of pi/2 are exact. Rotations of odd
``q_m`` multiply by ``(1 - j)``, ``(-1 - j)``, ``(-1 + j)`` or ``(1 + j)`` (``q_m`` = 1,
3, 5, 7) and are summed apart as ``A_odd``, then scaled by ``K = 181/256``:

::

   C_b(t) = A_even + ((A_odd * 181 + 128) >> 8)      (I and Q separately)
   M(t)   = sum over b of C_bI(t)^2 + C_bQ(t)^2

The chosen offset ``t*`` is the first ``t`` (from -8 upward) with the largest ``M``.

The search finds the timing for frequency offsets up to about 900 Hz at the outer timing
offsets and about 1,000 Hz elsewhere. Beyond that the midamble's correlation is lost in the
rotation.

Frequency. At ``t*`` the correlator forms ``C1_b`` over ``m`` = 0 to 4 and ``C2_b`` over
``m`` = 6 to 10 in the same way, and ``P = sum over b of C2_b * conj(C1_b)``. The
frequency word is

::

   a      = angle(P) as a signed 16-bit value (65536 units per turn)
   omega  = (a * 2731 + 16384) >> 15          (rotation per half symbol, a / 12)

Phase. For each branch, ``theta0_b = (-angle(C_b(t*))) mod 65536``.

Angles are computed by CORDIC in vectoring mode on integers. The input ``(X, Y)`` is first
shifted right arithmetically by ``s = max(0, L - 18)`` bits, where ``L`` is the bit
length of ``max(|X|, |Y|)``. If ``X < 0`` both are negated and ``z`` starts at 32768,
otherwise at 0. Then for ``i`` = 0 to 13, with ``a_i`` from the table below, if
``Y >= 0``: ``X, Y = X + (Y >> i), Y - (X >> i)`` and ``z += a_i``; else
``X, Y = X - (Y >> i), Y + (X >> i)`` and ``z -= a_i``. The angle is ``z mod 65536``.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
a_0    a_1    a_2    a_3    a_4    a_5    a_6    a_7    a_8    a_9    a_10   a_11   a_12   a_13
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
8192   4836   2555   1297   651    326    163    81     41     20     10     5      3      1
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The correlator writes ``t*``, ``omega``, ``theta0_0`` and ``theta0_1`` to word 0 of the
carrier's block in the state memory and sets the carrier's ``timing_valid`` flag for the
frame. Only the correlator writes that word. An uncorrectable word read by the correlator is
logged as a deferred error (UED). The correlator still writes its result and the carrier is
still processed, but its burst leaves with the erased flag set on its last beat.

The angle of the CORDIC is within 4 units (0.02 degrees) of the exact one for inputs of 18
bits, well below the derotation table's step of 1,024 units. The frequency estimate from one
midamble scatters by about 60 units at 15 dB signal-to-noise ratio, which the
decision-directed LMS follows only in part. The soft bits are detected differentially, so the
residual rotation costs them little (see the model's figures in ``runs/``).

Equalizer engine
----------------

The engine ``eq`` processes one symbol per cycle. For each carrier it loads the stored
state, runs a backward pass and a forward pass, and writes the taps back.

Derotation. Each sample of branch ``b`` is rotated by the angle

::

   theta_b(n) = (theta0_b - (n - n_ref) * (4096 + omega)) mod 65536,   n_ref = 256 + t*

which removes the pi/4 advance per symbol, the frequency offset and the branch's carrier
phase. Burst symbol 115 (the midamble's centre) lies at ``n_ref``. The rotation uses a
64-entry table with index ``i = ((theta + 512) >> 10) mod 64``,
``cos_i = floor(511 cos(2 pi i / 64) + 0.5)`` and ``sin_i`` likewise:

::

   r_I = sat10((x_I * cos_i - x_Q * sin_i + 256) >> 9)
   r_Q = sat10((x_I * sin_i + x_Q * cos_i + 256) >> 9)

After derotation every symbol of the burst lies near one of the four points
``(+-1 +- j)``, so a decision is two sign bits.

Sample positions. Burst symbol ``k`` is centred on sample ``n_k = 26 + 2k + t*``. Tap
``j`` (0 to ``FF_TAPS - 1``) of branch ``b`` multiplies ``r_b[n_k + j - 1]`` in the
forward pass and ``r_b[n_k - j + 1]`` in the backward pass, so the backward pass uses the
feedforward taps in reversed order. The engine reads one word of each branch buffer per
cycle and keeps the two previous words, so that a window of up to four samples that starts
on either sample of a word is available in either direction. For symbol ``k`` the window
words are ``n_k / 2 - 1``, ``n_k / 2`` and ``n_k / 2 + 1``, whatever ``FF_TAPS`` is. A
pass reads exactly the window words of its symbols, so the forward pass reads words
``n_110 / 2 - 1`` to ``n_230 / 2 + 1`` and the backward pass words ``n_120 / 2 + 1`` down
to ``n_0 / 2 - 1``.

Feedforward sum. Feedforward taps ``w`` are 16-bit complex values with 8192 = 1.0.

::

   f(k) = sat12((sum over b, j of w_bj * r_b[.] + 4096) >> 13)     (complex, I and Q)

Decision loop. Feedback taps ``b1`` and ``b2`` are 12-bit complex values in the units of
``f``. A decision ``d`` is ``(+-1, +-1)``, and ``d(k-1)``, ``d(k-2)`` are the decisions of
the previous two symbols in processing order. With ``b * d = (bI dI - bQ dQ, bI dQ + bQ dI)``:

::

   y(k)    = sat12(f(k) + b2 * d(k-2) + b1 * d(k-1))
   d(k)    = (y_I(k) >= 0 ? +1 : -1,  y_Q(k) >= 0 ? +1 : -1)
   e(k)    = 256 * d(k) - y(k)
   s(k)    = (e_I(k) >= 0 ? +1 : -1,  e_Q(k) >= 0 ? +1 : -1)

For the first symbol of a pass both feedback terms are zero, and for the second the
``b2`` term is zero. During training ``d(k)`` is the known midamble decision instead of the
slicer's, and ``e`` and ``s`` use it.

In hardware the four values of ``y`` for the four possible ``d(k-1)`` are formed one cycle
ahead, together with the sign bits of ``y`` and of ``e`` for each. The decision flops then
select among them with a 4:1 multiplexer driven by their own previous value. This is the
decision loop: one cycle, with no timing exception.

LMS ring. Sign-error LMS updates every tap after each symbol:

::

   w_bj += (u + 2^(m-1)) >> m,    u = s * conj(r_b[.]) = (sI rI + sQ rQ,  sQ rI - sI rQ)
   b_i  += g * v,                  v = s * conj(d(k-i))  = (sI dI + sQ dQ,  sQ dI - sI dQ)

with ``m`` = 2 and ``g`` = 4 during training, and ``m`` = 5 and ``g`` = 1 when
decision-directed. Every tap saturates at its width. A feedback tap whose decision term was
zero for that symbol is not updated. D = 4 below holds for the feedback taps as well.

The products, the adder tree with the ``b2`` term and the candidate sums, the select and
slice, and the tap update form four pipeline stages in a ring. The update from ``e(k)``
is therefore first used by the products of symbol ``k + 4`` (D = 4): symbols ``k + 1`` to
``k + 3`` still use the taps without it. The model applies each update exactly that way.
At the start of a pass no update is pending, because the engine lets the ring empty at the
end of the previous pass.

Sequence for one carrier. ``d`` are the known midamble decisions, derived from
``(q_m - m + 5) mod 8``: 1 is ``(+1, +1)``, 3 is ``(-1, +1)``, 5 is ``(-1, -1)`` and 7 is
``(+1, -1)``.

========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
m         0    1    2    3    4    5    6    7    8    9    10
========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
code      5    7    7    7    3    1    7    1    5    7    7
========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

1. Load the correlator word and the taps. A carrier whose taps are not valid (after a
   reset) starts with ``w_b1 = (4096, 0)`` for both branches, all other feedforward taps
   zero and all feedback taps zero.
2. Backward pass: training on symbols 120 down to 110, then decision-directed on 109 down
   to 0, with the backward feedback taps.
3. Forward pass: training on symbols 110 up to 120, then decision-directed on 121 up to
   230, with the forward feedback taps. The feedforward taps continue from where the
   backward pass left them.
4. Write back the feedforward taps and both feedback sets, unless the burst was erased, in
   which case the stored state is left as it was.

A slot without a burst is processed and written back like any other, and the next burst
trains from its taps.

State memory. ``u_state_ram`` (64 x 64) holds eight words for each carrier ``c`` at
``8c`` to ``8c + 7``. Taps are stored as I in the low half and Q in the high half.

======  ===============================================================================
word    content
======  ===============================================================================
0       ``theta0_0`` [15:0], ``theta0_1`` [31:16], ``omega`` [47:32], ``t*`` [52:48]
1-4     feedforward taps, tap ``b * FF_TAPS + j`` in word ``1 + index / 2``, bits [31:0]
        for an even index and [63:32] for an odd one
5       forward ``b1`` [23:0], ``b2`` [47:24]
6       backward ``b1`` [23:0], ``b2`` [47:24]
7       not used
======  ===============================================================================

The memory is not cleared. A reset clears the ``taps_valid`` and ``timing_valid`` flags,
which are kept in flops. A carrier with ``taps_valid`` clear trains from the start taps.

Stalls. A buffer write that takes a read port that the engine needs, or a full output skid
buffer, stalls the engine as a whole for that cycle. Every stage holds, both loops
included.

Erasure. A carrier erased before its drain (framing, overrun, no timing) is not processed
and produces one beat. An uncorrectable word read during the passes, or an overrun write
into the carrier's region while it drains and before its last beat is formed, erases the
burst: all its beats still leave, and the erased flag is set on its last beat. Every uncorrectable word read by the engine
is logged as a critical error (UEC). A deferred record of the same word is raised to
UEC (see Error records).

Drain cycle count. The figures below are those of the RTL's pipeline. A pass issues 123
reads (two to fill the window and one per symbol). The first product follows its reads by
five cycles (address, macro read and capture, decode, pair select, derotation), and the
ring then takes three more cycles after the last product.

==================================  ====================================================
step                                 cycles for one carrier
==================================  ====================================================
state load                           ``FF_TAPS + 5``
backward pass                        2 + 5 + 121 + 3 = 131
forward pass                         131
write-back                           ``FF_TAPS + 2`` (skipped when erased)
carrier total                        ``2 FF_TAPS + 269`` (273, 275 and 277 for 2, 3, 4)
carrier erased during its passes     ``FF_TAPS + 267``
carrier erased before its drain      1
==================================  ====================================================

The last beat's handshake comes ``11 FF_TAPS + 1613`` cycles after the drain starts when
``m_axis_tready`` stays high (1,635 at ``FF_TAPS`` = 2). The drain starts 19 cycles after
the last ``s_axis_tlast`` handshake when that beat's sample writes a buffer word (an odd
sample from 17 to 509), and 17 cycles after it when the sample writes none (an even sample,
or one past 509 in a late frame). The slot drain figure is at most 1,655 cycles at
``FF_TAPS`` = 2 and 1,677 at 4, against the 2,000-cycle window. Throughput depends on
``FF_TAPS`` only through the load and write-back.

Soft demapper
-------------

The demapper ``demap`` detects each symbol differentially from two consecutive values of
``y`` (the slicer input):

::

   p  = y(k) * conj(y(k-1))
   p' = p * (1 + j)
   soft_a = sat8((p'_Q + 1024) >> 11)        m_axis_tdata[7:0]
   soft_b = sat8((p'_I + 1024) >> 11)        m_axis_tdata[15:8]

A positive soft bit means a 0 bit. ``soft_a`` is the first bit of the dibit. In the forward
pass the value for symbol ``k`` (121 to 230) leaves when ``y(k)`` is formed, with
``y(120)`` from the forward training. In the backward pass it leaves when ``y(k-1)`` is
formed, for ``k`` = 110 down to 1, with ``y(110)`` from the backward training. Each
carrier thus produces 220 beats: symbols 110 down to 1, then 121 up to 230. Symbol 0 holds
tail bits and is not produced.

Each beat carries ``m_axis_tuser = {erased, carrier[2:0], symbol[7:0]}`` and
``m_axis_tlast`` on the carrier's last beat (symbol 230). A carrier erased before its drain
produces the single beat ``{1, c, 0}`` with ``m_axis_tdata`` zero and ``m_axis_tlast``
set. The erased bit of a processed burst is valid on its last beat, and is zero on the
beats before it. A two-entry skid buffer decouples ``m_axis_tready`` from the engine.

Error records
-------------

Events are logged in a bank of four error records that follows the register layout of
the RERI error-record bank (ENGAGE-V: A RERI-Compliant RISC-V Module for RAS in Space
Applications, section II.A, Table I) and its severity classes (same section): corrected
error (CE), uncorrected error deferred (UED) and uncorrected error critical (UEC).

==================  =====  ==========  ===================================================
event               class  error code  source
==================  =====  ==========  ===================================================
``CORRECTED``       CE     0x01        single-bit error corrected on a buffer read
``UNCORR_CORR``     UED    0x02        uncorrectable word read by the correlator
``UNCORR_ENGINE``   UEC    0x03        uncorrectable word read by the engine
``FRAMING``         UED    0x10        carrier erased for its sample count
``OVERRUN``         UED    0x11        write into a pending burst
``NO_TIMING``       UED    0x12        no correlator result in the frame
==================  =====  ==========  ===================================================

An event that names a buffer word (the first three) carries its buffer, address,
reader and syndrome, and reports carrier 0. The others carry the carrier and report buffer
and address 0. A record shows only its current class bit, and a new CE record starts with a
count of 1. An event is merged into a valid record with the same buffer and
address (or the same carrier and code, for the last three). A word event merges only into a
record of a word event. The merge raises the record's class to the higher one and takes the
new code if the class rose, and leaves reader, syndrome, frame and timestamp as the first
event set them, in the way that the
RISC-V RAS interface escalates a deferred error whose data is consumed (Design of a
RISC-V RAS HW-SW Error Logging Interface, section Developed RAS Peripheral). A merged CE
adds one to the record's corrected-error count, which saturates at 65,535. Otherwise the
event takes the lowest free record. When all four records are valid, it replaces the
lowest-index record of the lowest class below its own, and the new record shows
``MO`` (an earlier record was lost). If no record has a lower class, the event is dropped
and the lost-event counter counts it. This is the hierarchy UEC > UED > CE of the same
section.

Events have three sources: the buffer reads (up to two in a cycle, one for each branch),
the writer (``OVERRUN``) and the engine's sequencer. When the sequencer reaches an erased
carrier it logs ``FRAMING`` for a carrier erased by its count, else ``NO_TIMING`` for one
without a correlator result. A carrier erased only by an overrun is logged by the writer
alone. The events can all arrive in one cycle. They enter a four-entry queue in the order:
lower buffer index first, then the writer, then the sequencer. In each cycle the bank first
takes the oldest entry, then that cycle's arrivals enter while there is room. A full queue
drops an event and counts it as lost.

The interrupt ``irq`` is high while any valid record has a class whose signalling is
enabled in its control register. By reset UED and UEC signal and CE does not.

Clocks, resets and test
-----------------------

``clk`` (8.695 ns) drives everything but the APB bridge's bus side, which runs on ``pclk``
(20 ns), asynchronous to ``clk``. Each reset is asserted asynchronously and released
through a two-flop ``rst_sync`` in its own domain.

APB crossing. The bridge holds address, data and direction stable and raises a level
request. Two ``sync2`` flops bring it into ``clk``. The core acts once on a rising request
edge and raises a level acknowledge, which returns through two ``sync2`` flops. The bridge
then completes the transfer (``pready``) and drops the request, and the core drops the
acknowledge when it sees the request low. A request is raised only while the acknowledge is
seen low. The register block answers in the cycle of the access. A single access therefore
ends in the fourth ``pclk`` cycle, setup phase included, when the first ``clk`` edge after
the request rises comes within 2.6 ns of it (about a third of accesses), and otherwise in
the fifth. Back-to-back accesses take 6 to 8 ``pclk`` cycles each.

Each domain's handshake flops are cleared asynchronously by that domain's own reset only.
The other domain's reset arrives as a synchronized level. The core's ready state crosses
into ``pclk`` through ``sync2``, and while it is low the bridge ends every transfer at once
with ``pslverr``. A request that is cut by a core reset stays raised until the core answers
it, so all four phases complete and no acknowledge is left over. After its reset the core
refuses requests without effect until the bridge has completed one handshake that carries
no access, and only that handshake makes the core ready again. After an APB reset the
bridge waits until it sees the acknowledge low before it raises a request. The transfer's
address and data flops load only when a request is raised, so a request cut by an APB reset
keeps its own address and data while the core may still be taking it.

Reset of the core alone (``rst_n``). The core's registers, records, flags and pipelines
clear and ``s_axis_tready`` is low. No soft bit leaves (``m_axis_tvalid`` is low). The
macros keep their contents, but the state memory's ``taps_valid`` flags clear, and every
stream must see ``s_axis_tlast`` again before its samples count. The APB bridge answers an
access at once with ``pslverr`` until the core is ready again: 6 to 8 ``pclk`` cycles after
the release, up to 9 after a reset of at most two ``clk`` cycles, up to 16 when the reset met
a transfer whose request the core had not yet answered (also one started up to two ``pclk``
edges after the assertion), and up to 11 after the later release when ``presetn`` is reset
with it. A transfer in flight when
``rst_n`` asserts ends with ``pslverr`` and has no effect after the release. The exception
is an access that the core had already performed and whose acknowledge was already
crossing: the bridge learns of the reset two ``pclk`` edges later, so that access ends
normally, and the reset then clears what it wrote.

Reset of the APB side alone (``presetn``). The bridge clears, ``pready`` is low and
``pslverr`` low. The core keeps processing samples and producing soft bits, and it keeps
its registers and records. A core-side access in progress completes its register effect
if the request had already been seen rising, and its acknowledge is dropped. After the
release the bridge starts with the request low, so no access repeats.

Test. ``test_mode`` makes both ``rst_sync`` pass their reset input directly and holds the
macros disabled. ``scan_en`` enables every clock gate (their test enable) and selects the
scan path. Full scan covers every flop in eight chains: chains 0 to 6 on ``clk`` and chain
7 on ``pclk``. No chain ends on a synchronizer's first stage. Until the chains are
stitched, ``scan_out`` is tied low.

Clock gates are ``clk_gate`` instances (``sg13g2_slgcp_1``), one level deep, fed by the
free ``clk`` or ``pclk``. ``scan_en`` is the test enable of every gate. Each register group
that holds its value in most cycles sits behind a gate whose enable is the group's load
condition, so the group has no enable multiplexers. A gate over flops with an asynchronous
reset is also enabled while that reset is asserted. Those flops then clear at a clock edge
as well, which a simulation that starts with the reset already low needs. The correlator's
gate (``u_corr.u_gate``) and the demapper's (``u_demap.u_clock_gate``) are the exceptions.
Their enables have no reset term, so their flops clear by the reset's level alone, and a
two-state simulation that starts with the synchronized reset already low keeps their start
values (the correlator's carrier can then hold 6 or 7, and its assertion fires). The flop
counts are those of the synthesized netlist at ``FF_TAPS`` = 2.

=======================================  ==========================================  =====
gates                                    registers and enable                        flops
=======================================  ==========================================  =====
``u_mf``, 8 gates                        input beat, counts, capture, pre-sum,       407
                                         product, accumulator, tag and result, each
                                         in its own phase window of the filter
``u_slot_wr``, 16 gates                  first sample of each of the 12 streams,     400
                                         write word, frame flags, window flags,
                                         drain time-outs
``u_rd_gate``                            both read paths of the six slot ports       1,056
                                         with their tags, while the correlator or a
                                         drain is active
``u_corr.u_gate``                        correlator datapath and CORDIC              620
``u_eq.u_clock_gate``                    derotator, ring and the sequencer's symbol  1,261
                                         tags, while the engine runs
``u_eq.u_sequencer``, 2 gates            sequencer control during a drain, timing    93
                                         word at a carrier's load
``u_demap.u_clock_gate``                 demapper pipeline and skid buffer           83
``u_regs``, 4 gates                      frame, erasure and drain-maximum counts,    128
                                         read data
``u_regs.u_err_bank``, 5 gates           event queue, and each record on its own     587
``u_apb``, 2 gates on ``pclk``           transfer address and data, read data        51
=======================================  ==========================================  =====

The 197 flops left on the free clocks are the reset synchronizers and the ``sync2`` stages,
the handshake flops of the APB crossing, the filter's phase and step counters, the one-cycle
request and event pulses of the slot writer and demapper, the drain-cycle and time counters
that change every cycle, and the flops that form the gates' own enables. None of them is a
group that holds its value for long.

Indexed reads never leave their arrays. A beat of carrier 6 or 7, which the filter drops,
leaves a stream number of 12 to 15 or a carrier of 6 or 7 in the pipeline, so every array
read with such an index is either guarded (the read gives zero) or reads a copy padded to
the index range. An assertion stands beside each guard.

Units
-----

Cell counts are from trial syntheses of each unit at the slow corner with every register
kept, before scan and repair.

=============  =============================================================  ==========
unit           function                                                       cells
=============  =============================================================  ==========
``mf``         matched filter, sample counts, history in ``u_mf_ram``         3,393
``slot_wr``    packing, SEC-DED encoding, write requests, framing, drain       1,825
               trigger, pending and overrun flags
``slot_port``  six instances ``u_slot_buf[0..5]``: macro wrapper, write-      4,926
               over-read arbitration, read capture, SEC-DED decode, events
``corr``       training correlator and CORDIC                                 6,163
``eq``         equalizer engine, sequencer, state memory access (2, 3, 4      26,876
               taps)                                                          32,930
                                                                              39,251
``demap``      differential soft demapper and skid buffer                     3,204
``regs``       register file, error-record bank ``err_bank``, ``apb_bridge``  4,782
=============  =============================================================  ==========

The plan's estimate of about 32,000 cells assumed 19,000 for the engine. The kit has no
full-adder cell, so each multiplier is built from AND-OR and XOR gates, and the engine's
multipliers alone take about 14,500 cells at ``FF_TAPS`` = 3. ``FF_TAPS`` is set to 2, the
value whose placed cell count comes nearest the plan (see ``runs/``).

Internal connections between the units are listed in the RTL. Each macro sits in its
wrapper (``sram_512x64``, ``sram_256x48``, ``sram_64x64``), which ties ``A_DLY`` to 1, the
BIST inputs inactive, and the enables low in test mode.

Floorplan
---------

The outline is a rectangle whose width is 1.6 times its height. It is sized so that the
standard cells and the macros fill 53% of the core at the floorplan, with 30 um from the die
edge to the core. The macros cover 1,021,953 um2 (six 784.48 x 191.34 um, one 596.48 x
118.78 um and one 784.48 x 64.36 um). The outline was fixed at RTL freeze from the frozen
netlist, whose cells (with flops counted at their scan twins' size) cover 762,447 um2:

==================  ==========================  =============
item                size                        area
==================  ==========================  =============
die                 2,398.08 x 1,500.66 um      3.599 mm2
core                2,337.60 x 1,440.18 um      3.367 mm2
==================  ==========================  =============

The core's sides are rounded up to the placement grid, so the die's width is 1.598 times
its height and the utilization at the floorplan is 53.00%. Clock tree, repair and port
buffers raise it to about 55% after routing.

::

    north +-------------------+-----------+-------------------+
          | buf0 (p0,b0) R0   |           | buf2 (p1,b0) R0   |
          |  channel 0        |  engine   |  channel 1        |
          | buf1 (p0,b1) MX   |           | buf3 (p1,b1) MX   |
    west  +-------------------+           +-------------------+ east
    s_axis| mf_ram, mf,       |  loop     | demap, skid       | m_axis, irq
          | slot_wr, corr     |           +-------------------+
          +---------+---------+-----------+ buf4 (p2,b0) R0   |
          | regs    | state_ram MX        |  channel 2        |
          | clk *   |                     | buf5 (p2,b1) MX   |
    south +---------+---------------------+-------------------+
            clk, rst_n, scan, APB

The two buffers of a pair face each other across a pin channel of about 70 um, so that both
branches' capture flops and decoders sit together. Macros stand flush with the core edges,
with halos of 40 um elsewhere. The state memory faces the engine and the filter memory sits
by the west pins. ``clk`` enters within 20 um of the southwest corner, and a balanced
trunk takes it to the die centre, where the tree starts. The core clock's insertion delay
must stay within 2.7 ns and its skew within 0.6 ns.

Power grid
----------

The grid has Metal1 rails along the rows, TopMetal1 straps (vertical) that carry the block's
supply pins, and Metal5 straps (horizontal) across the macros' upright Metal4 supply pins.
Where a TopMetal1 strap crosses a rail of its own net, one via stack (Via1 to TopVia1)
joins them, and the macro straps join the same TopMetal1 straps. Signals use Metal1
to Metal5, and TopMetal2 belongs to the chip. Static IR drop must stay within 3% per rail,
which is 36 mV at the 1.2 V of the sign-off's power corner (``typ_1p20V_25C``).

=============  =========  =======  ========  ================================================
part           layer      width    pitch     position
=============  =========  =======  ========  ================================================
rails          Metal1     0.44 um  one row   on the cells' supply pins
core straps    TopMetal1  2.2 um   292.2 um  in VSS-VDD pairs, VSS centred 144.18 um from the
                                             core's west edge, VDD 3.84 um east of it
macro straps   Metal5     2.0 um   20.0 um   over each macro, from 5.0 um
=============  =========  =======  ========  ================================================

Current. The workload's power in run R03 was 21.09 mW, of which 4.69 mW was clock and
4.36 mW macros, so each rail carries 17.6 mA on average, 13.9 mA of it in the standard
cells. The peak is estimated from the clock gates. The equalizer, demapper, correlator and
slot-read domains are enabled in 2.2%, 2.0%, 2.4% and 4.7% of the workload's cycles, and
their cells (gated tree, flops and the logic that feeds them) average 1.2 mW together. With
all four enabled in the same cycles they draw 45.6 mW, and the engine's two buffer reads a
cycle add 15.8 mW (68.9 pJ a read). The peak is therefore about 80 mW, or 67 mA, 3.8 times
the average. The current is not spread evenly. The densest 75.6 um square of cells draws
57 mW/mm2 on the workload (the matched filter's flops, by the west edge) and 107 mW/mm2 at
the peak (in the engine). The grid is sized for 107 mW/mm2, or 89 mA/mm2, anywhere in the core.

The sheet resistances and DC current limits are the kit's technology LEF. The LEF gives one
limit for each cut layer, which is taken as the current of one cut.

=======================  ================  =============
layer                    sheet resistance  current limit
=======================  ================  =============
Metal1                   0.135 ohm/sq      1 mA/um
Metal2 to Metal5         0.103 ohm/sq      2 mA/um
TopMetal1                0.021 ohm/sq      15 mA/um
TopMetal2                0.0145 ohm/sq     16 mA/um
Via1 to Via4             20 ohm a cut      0.4 mA a cut
TopVia1                  4 ohm a cut       1.4 mA a cut
TopVia2                  2.2 ohm a cut     10 mA a cut
=======================  ================  =============

Strap width. 2.2 um is the narrowest TopMetal1 strap that takes two TopVia1 cuts (0.42 um
cuts 0.42 um apart, with 0.42 um of TopMetal1 round them), and it is wider than the 1.9 um
that one TopVia2 cut from the chip needs. The stack under it has five cuts in each of Via1
to Via4 and two TopVia1 cuts, 18 ohm in all. A wider strap would only widen every stack's
pads on Metal2 to Metal5.

Strap pitch. With a current density ``J`` and a pitch ``P`` between straps of one net, the
path from a feed point on TopMetal1 to a cell has three drops in series:

=================================  =====================  ==========================
part                               drop                   at 292.2 um and 89 mA/mm2
=================================  =====================  ==========================
rail, fed from both ends           ``J h r P^2 / 8``      2.2 mV
via stack                          ``J h P R``            3.5 mV
strap between chip feed points     ``J P t p^2 / 8``      0.3 mV
=================================  =====================  ==========================

with ``h`` = 7.56 um of rows drawn by each rail, ``r`` = 0.307 ohm/um of rail, ``R`` =
18 ohm a stack, ``t`` = 0.0095 ohm/um of strap and ``p`` = 100 um between the chip's
TopMetal2 straps of one net (see the integration notes). The sum, 6.0 mV, is a sixth of the
limit. At the same density a rail takes 0.10 mA into its stack from each side (22% of its
limit), a stack 0.20 mA (10% in Via1 to Via4, 7% in TopVia1) and a strap at most 1.8 mA (6%).
Drop and current would thus allow straps much farther apart. The pitch is bound by the
macros instead: each needs two TopMetal1 straps of each net across it, so that its Metal5
straps have two ways up. The filter memory is 596.48 um wide, which gives at most 298.2 um
for any offset, and eight straps of each net over the 2,337.6 um core give 292.2 um. The
grid script stops if a macro has fewer than two.

Routing. The pads of a stack are 2.2 um wide on each of Metal2 to Metal5, and a column of
them on every rail closes about five vertical tracks of Metal2 and of Metal4 over the height
of the rows, and turns Metal3 and Metal5 wires aside at every rail. The kit flow's stock
grid (2.2 um straps every 75.6 um) has 62 straps and 8,123 stacks, which close about 7% of
the vertical tracks outside the macros. The 16 straps have 2,020 stacks and close about 2%.

Offset. VSS and VDD straps run in pairs, 1.64 um apart (the TopMetal1 spacing), and each
pair is centred in its 292.2 um slice of the core. A rail then runs half a pitch from the
core edge to its first stack, which has the same drop as the middle of a span. With the
nets interleaved at half a pitch, one net would run three quarters of a pitch at each edge,
with 2.25 times that drop.

No Metal5 layer sits between the rails and TopMetal1 in the core. Metal5 runs horizontally
like the rails and never crosses them, so every rail would still need its own stack, and the
Metal5 straps would take signal tracks as well. Metal5 carries power only over
the macros, whose Metal4 supply pins it crosses.

The clock gates of every held register group later halved the workload's power (10.92 mW
in run R05), so the figures above bound the current with margin. In R05 the sign-off's
static analysis of the workload, fed as the integration notes require, gives 2.28 mV
(0.19%) on VDD and 2.25 mV (0.19%) on VSS, both at the west edge by the filter memory.

Timing budgets
--------------

Port delays count from the mean clock arrival at the registers.

====================================  ===========  ====================================
path                                   outside      inside
====================================  ===========  ====================================
``s_axis_*`` inputs                    3.5 ns       4.93 ns to the first flop
``s_axis_tready``                      3.5 ns       4.93 ns from clock to pin
``m_axis_*`` outputs                   4.8 ns       3.63 ns from clock to pin
``m_axis_tready``                      4.8 ns       3.63 ns to the first flop
``irq``                                4.3 ns       4.13 ns
APB inputs and outputs                 9.0 ns       10.4 ns of 20 ns
====================================  ===========  ====================================

Drivers and loads at the ports:

==========================================  ===================  ==========================
ports                                       driver or load       reason
==========================================  ===================  ==========================
``clk``, ``pclk``                           ``sg13g2_buf_8``     the strongest cell allowed
                                                                 at a port
every other input                           ``sg13g2_buf_4``     a port buffer of the
                                                                 neighbour or the chip bus
``s_axis_tready``                           10 fF                one input and about 35 um
                                                                 of wire (adjacent block)
``m_axis_*``, ``irq``                       50 fF                a repeater and up to
                                                                 250 um of wire
``prdata``, ``pready``, ``pslverr``,        20 fF                one gate input and about
``scan_out``                                                     90 um of wire
==========================================  ===================  ==========================

The scan ports take 30% of their chain's clock period outside the block, and the resets
and the APB crossing are bounded by one core period (``set_max_delay`` with the clock
latency left out) with no hold check.

The inside figures are the period less the outside delay and the setup uncertainty (3% of
the period, 0.261 ns on ``clk``). Hold uses 50 ps and every path carries 5% OCV. A 512 x 64
read leaves about 1.2 ns of the period after the macro's clock-to-output (6.42 to 6.60 ns at
the slow corner), the derate and the capture flop's setup, so each used output bit goes
straight into a flop at its pin.

The first limit for a faster speed grade is the path from ``m_axis_tready`` into the
demapper's skid-buffer entries. In release 1.0 it is ten cells deep, its select net drives six
loads (177 fF), and it leaves +0.667 ns at 115 MHz at the slow corner (run R05). With the same
cells and port budget the clock could rise to about 124 MHz before this path fails. A faster
grade would register the ready input at the port and give the skid buffer a third entry.

Release 1.1
-----------

Release 1.1 adds the register ``ERASED_LAST`` and raises the revision in ``ID`` and
``vendor_n_imp_id`` to 2, as ``doc/interface.rst`` specifies. The register is set from the
demapper's record of each carrier's last beat: five flops collect the erased flags of carriers
0 to 4 during the drain, and when carrier 5's last beat has been accepted the 22-bit register
takes those five flags, carrier 5's own flag and ``FRAMES[15:0]``. Each group has its own
clock gate, whose enable is the event that loads it, and every new flop is a scan flop. The
new flops join the shortest clk chains, so the seven chains stay within one flop of each
other, and each new gate drives its flops through as many buffer levels as the released
gates of the register block, so that they are clocked with their neighbours.

Release 1.0 is signed off and stays as it is. Release 1.1 is built as an ECO on its routed
database. The RTL, testbench and model changes are patches in ``eco/``, which ``make``
applies to a copy of the tree, and the patched RTL goes through the same synthesis. The
registers whose logic changed are found by simulating the released and the patched netlist
on the same random words at every register, clock gate, macro and port. Their new fan-in
cones are added to the database, reusing released nets that carry the same values, and the
released gates that then drive nothing are removed. New cells are placed in the free sites
with every released cell locked, and only nets whose pins changed are routed again.

Spare cells. Release 1.0 has none, so any fix after it needed new base layers. Since release
1.1 changes the base layers anyway, it adds ten spare groups, two over each of the units
that a later fix is most likely to touch: the registers, the error-record bank, the
sequencer, the demapper and the engine's control. Each group holds two ``inv_1``, two
``buf_2``, three ``nand2_1``, three ``nor2_1``, one each of ``a21oi_1``, ``o21ai_1``,
``mux2_1`` and ``xor2_1``, and two ``sdfrbpq_1`` scan flops, with every input tied low by
``tielo`` cells (at most eight inputs each, the kit's fanout limit). That is enough for a
change of about ten gates and one or two flops in one unit, which is the size of an enable,
a decode term or a one-bit state added in a metal-only fix, and NAND, NOR and an inverter
make any function. The 160 cells and 50 ties take 2,867 um2, 0.35% of the cell area, in
a core that is 45% free, so the free area sets no limit. Spare flops keep their clock tied
off and join no scan chain until a fix uses them.

Bounds of the ECO. These are the targets of the ECO's own sign-off configuration, derived
from the patch's synthesis and the spare set before the ECO's first recorded run:

=================  =======  ==============================================================
figure             bound    derivation
=================  =======  ==============================================================
``cells_moved``    0        every released cell is locked
``cells_resized``  0        repair may not size a released cell
``cells_added``    773      268 cone cells (239 gates, 27 flops, 2 clock gates), 210 spare
                            cells and ties, 8 clock buffers (three levels under each new
                            gate, as under the released ``u_frames_gate``, with one leaf
                            buffer for every eight flops), and at most one repair buffer for
                            each of the 287 released nets that the new cones read
``cells_removed``  523      the released cones of the 22 changed ``rdata_q`` inputs hold
                            523 cells, and only those can lose their loads
=================  =======  ==============================================================

Release 1.2
-----------

Release 1.2 is a 130 MHz grade of release 1.1 for the chip's next variant. Its function is
release 1.1's (``rtl/`` with the patches in ``eco/``) and ``ID`` still reads 0x5752_0002.
Only the implementation changes: a new layout from synthesis at 7.692 ns in the frozen
outline, with release 1.1's pins copied from its final DEF, so that the chip can place
either layout in the same spot. Releases 1.0 and 1.1 stay as they are.

Budgets at 130 MHz. The outside delays of the ports stay, so the inside shares lose the
period's 1.003 ns less the 0.030 ns by which the setup uncertainty (3% of the period) falls:

========================================  ===============  ===============  ===============
path                                      outside          inside, 115 MHz  inside, 130 MHz
========================================  ===============  ===============  ===============
``s_axis_*`` inputs, ``s_axis_tready``    3.5 ns           4.934 ns         3.961 ns
``m_axis_*`` outputs, ``m_axis_tready``   4.8 ns           3.634 ns         2.661 ns
``irq``                                   4.3 ns           4.134 ns         3.161 ns
APB inputs and outputs                    9.0 ns           10.4 ns          10.4 ns
scan ports in ``func``                    30%              5.826 ns         5.153 ns
========================================  ===============  ===============  ===============

The resets and the APB crossing are bounded by one core period, 7.692 ns. The constraints
take the core period from one variable (``constraints/core_period.sdc``), which the grade
sets through ``CORE_PERIOD``, so releases 1.0 and 1.1 read exactly their 115 MHz values. A
512 x 64 read leaves about 0.25 ns after the macro's clock-to-output, the derate and the
capture flop's setup, so the capture flops stay at the macro pins. The grade adds no goal of
its own. Its configuration keeps the ports, pins, pin order and outline of release 1.1's
final layout, and the macros, placement, clock tree and grid are free.

First limits at 130 MHz. The first routed run (R11) met the period with release 1.0's
floorplan, regions, grid and settings. Its tightest paths at the slow corner, by the
sign-off and the loop report:

====================  ==========  ==========  ============================================
paths                 placed      routed      limit
====================  ==========  ==========  ============================================
ready into demap      +0.371      +0.188      a select of ten cells from the port, and the
                                              5% OCV on the entries' 2.1 ns insertion
512 x 64 reads        +0.377      +0.241      the macro's clock-to-output
LMS ring              +0.493      +0.477      the ring's product and sum
decision loop         +0.748      +0.611      one cycle inside the engine region
soft-bit outputs      +0.614      +1.040      the port's 4.8 ns outside
====================  ==========  ==========  ============================================

The projection from release 1.1 (the ready path at about -0.31 ns with the same cells) did
not hold, because synthesis and repair at 7.692 ns built the path again, with the select's
fan-out spread over a chain of inverters that repair inserted. Its last stage, an
``inv_2`` that drives about 100 fF, is the largest single delay (0.38 ns in R12), so a
larger driver there is the first step if the path is ever short. No class called for a change of the
floorplan, the macro places, the engine region or the grid: the loops stay inside the
region, and global routing has no overflow. The next grade would meet the 512 x 64 reads
first, which no implementation change can shorten. For the ready path it would register
``m_axis_tready`` at the port and give the skid buffer a third entry, as the section on
timing budgets states.

What the grade changes in the implementation:

* synthesis and every stage of the layout at 7.692 ns (``CORE_PERIOD``)
* release 1.1's pins copied from its final DEF in place of the pin placer
* the repair margins below (``flow/grade_130.tcl``)
* a repair stage on the routed database (``7_eco``), which repairs setup and hold where the
  margins are violated and routes the changed nets again, and otherwise leaves the layout
  as it is

The grade has no spare cells. Release 1.1's spare set, added at placement over the same
units, was tried in a scratch build: the demapper's two groups stand among the skid
entries, and the ready path lost about 0.2 ns in the flow (a hold buffer on
``m_axis_tready`` and a longer select chain), so the grade was left without them. Adding
them after routing into free sites, as release 1.1 did, is left open.

Repair margins. The flow times with the kit's current Liberty and its router's extraction,
the sign-off with another Liberty revision and its own extraction. On the grade's first
routed layout (R12) the flow read every compared path slower than the sign-off, on setup by
0.009 to 0.219 ns and on hold by 0.011 to 0.110 ns. A path repaired to a margin ``m`` then
has at least ``m`` plus the smallest difference at sign-off. Release 1.0's hold margin of
0.03 ns left nothing at its sign-off, so the grade aims at 0.03 ns there:

==================  ==========  ==========  ==============================================
margin              release     release     derivation
                    1.0, 1.1    1.2
==================  ==========  ==========  ==============================================
``setup_margin``    0.05 ns     0.02 ns     0.03 ns at sign-off less the smallest setup
                                            difference, 0.009 ns
``hold_margin``     0.03 ns     0.02 ns     0.03 ns at sign-off less the smallest hold
                                            difference, 0.011 ns
macro hold          0.1 ns      0.1 ns      unchanged, no macro pin was compared
==================  ==========  ==========  ==============================================

On the layout with these margins the smallest differences were 0.022 ns (setup) and 0.009
ns (hold), and ``make signoff`` prints the table again after each sign-off of the grade.

Release 1.3
-----------

Release 1.3 adds the drain-window flag (``STATUS`` bit 2, ``irq``) and raises the revision in
``ID`` and ``vendor_n_imp_id`` to 3, as ``doc/interface.rst`` specifies. The chip has taken
release 1.1's base layers, so the change is made in metal alone on release 1.1's routed
database: release 1.1's spare cells are rewired, and no cell is added, removed, moved or
resized. Releases 1.0, 1.1 and 1.2 stay as they are. Release 1.2 has no spare cells and does
not carry the change.

Logic. Two flops carry the flag:

* ``drain_long`` follows ``drain_count > 2000``. It is cleared with the count by
  ``tlast_seen`` and set when the count's low 11 bits read 2,000 and the count moves on.
  Since the count starts at zero and saturates, it passes 2,000 before its low bits can
  read 2,000 again, so 11 bits are enough.
* ``drain_missed`` follows ``DRAIN_MAX > 2000``. It stands under ``DRAIN_MAX``'s own clock
  gate and takes ``frame_end & drain_long``, as ``DRAIN_MAX`` takes ``frame_end ?
  drain_count : 0``. It can only change when that gate opens: it rises only with a
  ``DRAIN_MAX`` update to a figure above 2,000 (``frame_end`` with a count above
  ``DRAIN_MAX``), and it falls only with the clearing write.

``STATUS`` bit 2 reads ``drain_missed``, and ``irq`` is the error bank's level OR
``drain_missed``. Two assertions in ``regs`` hold both flops to their definitions in every
testbench run. A comparator on ``DRAIN_MAX`` alone would need no flop, but its 32 bits take
33 gates of the spare types and seven or eight levels between ``DRAIN_MAX`` and ``irq``,
whose inside budget is 4.134 ns with 1.844 ns already used (release 1.0's Liberty view).
The two flops need 20 gates, and ``irq`` gains only an OR behind a flop.

Mapping onto the spares. ``make eco2-map`` compares release 1.1's routed netlist with the
patched RTL's netlist on random words at every register, clock gate, macro and port, as
release 1.1's ECO did. Three released pins change: the ``D`` inputs of ``u_regs.rdata_q[0]``
and ``rdata_q[2]`` and the ``irq`` port, each of which keeps its released net and gains one
OR term (the ``ID`` and ``vendor_n_imp_id`` decode, the ``STATUS`` decode with
``drain_missed``, and ``drain_missed``). The two new flops' data cones are taken from the
patched netlist back to released nets that carry the same values. Those cones are then
synthesized in the spare set's nine cell types alone, and each gate takes the free spare of
its type nearest to its loads, starting from the released pins. Released nets serve where
they carry a needed value: the drain counter's bits, ``tlast_seen``, the inverted
``frame_end``, the decodes of ``STATUS`` and of ``ID`` with ``vendor_n_imp_id`` from the
read multiplexer, and an inverted count bit and a positive ``STATUS`` decode in place of two
mapped inverters. The script (``scripts/eco2_map.py``) writes the table below to
``build/eco2/map/map.rst``; this copy is from run R15.

===================  ========  =======================  =====================  =================  =====================
new cell             function  spare                    group                  to its loads (um)  drives
===================  ========  =======================  =====================  =================  =====================
u_regs.drain_long    flop      spare_registers_1_15     spare_registers_1      -
u_regs.drain_missed  flop      spare_registers_1_14     spare_registers_1      -
g1                   o21ai_1   spare_registers_0_11     spare_registers_0      72                 u_regs.rdata_q[2] D
g2                   inv_1     spare_registers_0_0      spare_registers_0      1                  g1
g3                   inv_1     spare_sequencer_0_0      spare_sequencer_0      107                irq (at rebuffer2054)
g4                   nor2_1    spare_sequencer_0_7      spare_sequencer_0      2                  g3
g5                   nand2_1   spare_registers_0_5      spare_registers_0      62                 u_regs.rdata_q[0] D
g6                   inv_1     spare_registers_0_1      spare_registers_0      17                 g5
g7                   inv_1     spare_error_records_1_0  spare_error_records_1  160                g1
g8                   nor2_1    spare_registers_1_7      spare_registers_1      15                 u_regs.drain_missed D
g9                   inv_1     spare_registers_1_1      spare_registers_1      16                 u_regs.drain_long D
g10                  nand2_1   spare_registers_1_6      spare_registers_1      13                 g9
g11                  o21ai_1   spare_registers_1_11     spare_registers_1      2                  g10
g12                  inv_1     spare_registers_1_0      spare_registers_1      6                  g11, g8
g13                  nand2_1   spare_registers_1_4      spare_registers_1      17                 g11
g14                  nor2_1    spare_registers_1_8      spare_registers_1      13                 g13
g15                  inv_1     spare_error_records_1_1  spare_error_records_1  202                g14
g16                  nor2_1    spare_error_records_1_9  spare_error_records_1  2                  g15
g17                  nand2_1   spare_registers_1_5      spare_registers_1      21                 g11
g18                  nor2_1    spare_registers_1_9      spare_registers_1      25                 g17
g19                  nand2_1   spare_registers_0_4      spare_registers_0      193                g18
g20                  nand2_1   spare_registers_0_6      spare_registers_0      194                g18
g21                  nor2_1    spare_registers_0_7      spare_registers_0      160                g17
g22                  inv_1     spare_error_records_0_0  spare_error_records_0  246                g21
g23                  nor2_1    spare_error_records_0_8  spare_error_records_0  13                 g22
===================  ========  =======================  =====================  =================  =====================

The change uses 23 of the 140 spare gates and 2 of the 20 spare flops: 18 cells of the two
groups over the registers, 5 of the error bank's groups and 2 of ``spare_sequencer_0``. The
farthest gate stands 246 um from its load. The irq term stands in
``spare_sequencer_0``, on the way from the error bank's ``irq`` flop to the port's buffer.

Clock and scan of the used flops. Each flop takes its clock from the nearest leaf of its tree
that drives fewer than eight sinks (the kit's fanout limit), its reset from the core reset
net of the nearest flop with room, and a place in the nearest of the shortest ``clk``
chains, ahead of that chain's flop nearest to it, so the seven chains stay within one flop
of each other:

.. list-table::
   :header-rows: 1

   * - flop
     - clock
     - reset
     - scan
   * - ``drain_long`` (``spare_registers_1_15``)
     - ``clk`` leaf ``clkbuf_leaf_30_clk_trunk_net_4``, 326 um
     - as ``drain_count[4]`` (11 um)
     - chain 4, ahead of ``drain_erased[2]``, 169 um
   * - ``drain_missed`` (``spare_registers_1_14``)
     - ``u_drain_max_gate`` leaf ``clkbuf_leaf_4__000524_``, 12 um
     - as ``drain_max[12]`` (11 um)
     - chain 3, ahead of ``erased_last[10]``, 205 um

``drain_missed`` needs no gate of its own, since ``DRAIN_MAX``'s gate opens at every cycle
in which it can change. ``drain_long`` runs on the free clock: it changes at most twice in a
drain, the spare set holds no clock gate, and a gate for one flop would cost about as much
power as it saves. The nearest ``clk`` leaves of the register block already drive eight
sinks, so ``drain_long``'s clock comes from a leaf 326 um away, which R15 found to leave
+0.23 ns of hold on the flop's data input at the fast corner.

Bounds of the ECO. The targets of ``signoff/weser_rx_eco2.toml``, derived from the mapping
before the first recorded run:

==================  =======  ===============================================================
figure              bound    derivation
==================  =======  ===============================================================
``cells_added``     0        a metal-only change
``cells_removed``   0        unused ties and spares stay in place
``cells_moved``     0
``cells_resized``   0
``nets_rerouted``   65       the nets whose pins the mapping changes: 23 new gate outputs,
                             2 new flop outputs, 24 released nets that gain or lose a pin
                             (15 cone inputs, the 3 nets that the changed pins leave, 2
                             reset nets, 2 scan enable nets and 2 chain links), 14 tie
                             nets of the used spares and 2 clock leaves
==================  =======  ===============================================================

The first mapping changed the pins of 60 nets, and the bound stood at 60 for R15's first
try, which no run recorded. That mapping gave one released net a ninth load (design review
I1); the mapping that mends it changes 65, and the bound was derived again from it before
the second try and the first recorded run.

The ECO's stages, each a script on the database of the one before (``make eco2``):

* ``flow/eco2_edit.tcl`` rewires the spares, the changed pins and the flops' clock, reset
  and scan pins, and lists the nets whose pins changed
* ``flow/eco2_route.tcl`` routes those nets again, globally and then in detail, and
  nothing else; antennas are left to the router's layer changes, since a diode is a cell
* ``flow/eco2_final.tcl`` checks the wiring, reports the new paths in both modes and writes
  the netlist, which is the sign-off's ``files.synth``

Hold or slew fixes would use unused spares or routing alone; R15 needed none.

Release 1.4
-----------

Release 1.4 is release 1.3's function laid out again in the chip's second floorplan, which
reserves at most 2.78 mm2 for each slice against release 1.0's 3.599 mm2. Its RTL is
release 1.0's with the patches of releases 1.1 and 1.3 (``ID`` 0x5752_0003), and its
synthesized netlist is the one that ``make eco2-equiv-synth`` proves equal to that RTL,
since both synthesize the same RTL at the same period. Every other target is release
1.0's: the clock at 115 MHz, port budgets, modes, OCV and uncertainty, pin edges and the
clock pin's corner, routing layers, IR drop, insertion delay and skew. Its settings stand in
``flow/compact.tcl``, read by the same flow scripts as the other layouts, and it is built in
``build/compact``. This section was written after the first placements of run R19, which
it cites.

Outline. The floorplan stage sums the synthesized netlist's cells with each flop at its
scan twin's size, 746,040 um2, and the macros, 1,021,953 um2. At 70% they need a core of
2,525,700 um2, and a die 1.6 times as wide as high with 30 um from edge to core then
measures 2,091.36 x 1,304.10 um (the core's sides rounded to the placement grid):

==================  ==========================  =============
item                size                        area
==================  ==========================  =============
die                 2,091.36 x 1,304.10 um      2.727 mm2
core                2,030.88 x 1,243.62 um      2.526 mm2
==================  ==========================  =============

The die stays below the ceiling of 2.78 mm2, which therefore does not bind; the floorplan
stage would size the die at the ceiling instead, and it stops if the die exceeds it. The
utilization at the floorplan is 70.00%, and the die is 1.604 times as wide as high.

Macros and data flow. Release 1.0's arrangement serves the smaller core unchanged, every
position derived from the core's corners: the slot-buffer pairs face each other across
70 um pin channels at the northwest (pair 0), northeast (pair 1) and southeast (pair 2)
corners, the filter memory stands under pair 0 by the west pins with its pins down, and the
state memory stands on the south edge with its pins up, its east end 40 um west of pair 2.
The three channel centres lie 1,019 um from the point equally far from all three,
(1,046, 652) um, where the loop and ring registers are held in a
273 um square at 50%, as in release 1.0. Samples enter on the west edge next to the
filter memory, soft bits and ``irq`` leave on the east edge between pairs 2 and 1, and the
APB, clock, resets and scan pins stand on the south edge west of the state memory. No other
arrangement was needed: every path class met at placement (R19), and the pairs' channels
lie nearer the engine than in release 1.0 (1,019 um against 1,271 um).

Areas by region, net of the 40 um halos (hard blockages) and with each unit's cells found
from its registers by connectivity (``flow/units.tcl``, flops at their scan twins' size):

=============================  ==========  ===========================  ===========  =====
region                         area (um2)  units planned                cells (um2)  fill
=============================  ==========  ===========================  ===========  =====
middle column, 382 x 1,179 um  450,383     engine                       333,728      61%
gap between pairs 1 and 2,     212,930     west part: engine; east      32,665       (1)
824 x 258 um                               part: demapper and skid      (demapper)
three pin channels,            164,741     slot ports (capture, ECC     112,495      68%
784 x 70 um                                decode, arbitration)
southwest, 824 x 632 um less   492,720     filter, slot writer,         267,049      54%
the state memory's corner                  correlator, APB and
                                           registers
=============================  ==========  ===========================  ===========  =====

(1) The engine alone would fill 74% of the middle column before repair and the clock tree
add about 12% of cell area (review C1). With the west 375 um of the gap between pairs 1 and 2 it
has 547,000 um2 at 61%, and the demapper and skid buffer keep the east 449 um of the gap
(116,000 um2), by the east pins, at 28%. R19 first held the engine's cells in exactly that
region and then let the placement density alone spread them (see below).

Placement density. Global placement's target density is 0.72, the fill at which the
engine's cells, with the 12% of area that repair, the clock tree and the port buffers add
(746,040 um2 at the floorplan with flops at their scan twins' size, 833,826 um2 after
routing in R19), fit the column and the west part of the gap (333,728 um2 x 1.12 / 547,000 um2 = 68%)
with 4 points to spare, and which lets a denser unit spill into its neighbour's region
rather than overfill its own. The
average over the free core is 53% (DPL's 72.3% counts the macros and blockages).

Regions of the engine. Release 1.0 held only the 586 loop and ring registers, in the square
above. R19 also tried holding the engine's other 26,670 cells in the middle column and the
west part of the gap (``engine_fill`` at 0.61 in ``flow/floorplan.tcl``): with the square
cut out of that region the ring's paths missed by 3.9 ns at placement, and with the square
inside it by 8.7 ns, because cells of the ring's paths were drawn to the region's edges and
the paths ran back and forth across the column. With the density alone the engine filled
the column round the square and the west part of the gap, as planned, and the worst path
at placement was +0.09 ns. Release 1.4 therefore holds the loop and ring registers alone.

The square is empty at its centre in release 1.4's layout picture (R20,
``runs/r20_layout.png``). It is sized for its registers at 50% (37,308 um2 of cells in 273 x
273 um), while global placement spreads a region's cells only down to its target density
(``build/compact/5_place.log``: the engine region at 50.000% utilization, target density
0.7200). No other logic cell is placed in the square, and the cells that feed the registers and
that they feed stand outside it, so the registers gather along its sides. Counted from
``build/compact/5_place.def`` with the cell sizes of the kit's LEF, the square holds 664
cells, the 586 registers and 78 buffers and inverters that repair put in the region, which
take 37,877 um2 or 51% of its 74,615 um2. They fill 73% of the 20 um band inside its edge,
32% of the band from 60 to 80 um in and 1.4% of the central 73 um square, which holds an
empty square 57 um wide. The 2,178 other cells on their signal nets (nets of 60 cells or
fewer) all stand outside the square, half of them within 33 um of its edge. R20's routed DEF
holds the same cells within two, with fill cells, which the picture leaves out, in the empty
part. A square sized by the same rule at the placement density of 0.72 would be 228 um wide
and 22,800 um2 smaller, area that the engine's other cells round it could use, and it would
bound the registers' spans at 228 um, against 258 x 242 um (loop) and 273 x 268 um (ring) in
R20. No layout with a smaller square has been run, so its effect on the ring's slack is not
known. The ring's worst path already reaches outside the square (232 x 367 um at R19's
placement), and the present square met every limit of the loop report.

Checks on the spans (``make compact-loop-placed``, ``make compact-loop-report``). The loop
report holds, for release 1.4, the decision loop's and the LMS ring's slack at or above 0
and the widest span of each set's registers and of its worst path's cells within 370 um,
release 1.0's at placement (its ring's worst path spanned 274 x 370 um), and each slot
buffer's capture flops within 1,401 um of the loop and ring registers' centre, release
1.0's largest at placement (slot buffer 0). At R19's placement the spans were 258 x 242 um
(loop), 273 x 268 um (ring) and 232 x 367 um (ring's worst path), and the capture flops
stood 889 to 1,147 um from the ring.

Channels and tracks. Across each 70 um pin channel run 166 horizontal tracks on each of
Metal3 and Metal5 (0.42 um pitch), along which the 47 capture flops of each buffer stand in
two rows by their pins. The middle column is 468.6 um between the slot-buffer columns, with
976 vertical tracks on each of Metal2 and Metal4 (0.48 um pitch), and the gap between pairs
1 and 2 is 338.3 um high, with 805 horizontal tracks on each of Metal3 and Metal5. Global
routing keeps release 1.0's shares of each layer free (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15); R19's first global route had no overflow and used more than that adjusted
capacity on 574 gcell edges, by 2,004 tracks in all, mostly at the west mouths of pair 1's
and pair 2's channels.

Pins. The pins keep release 1.3's edges and order (``pins_map`` in ``flow/floorplan.tcl``):
each edge's stretch of release 1.3's outline maps onto the same stretch of the new one, the
positions snapped to the tracks and held two tracks apart, and ``clk`` and ``rst_n`` keep
their distance from the southwest corner.

==========  ======================================  ========  =============================
edge        stretch                                 pins      positions
==========  ======================================  ========  =============================
west        core's south edge to the filter memory  39 (M3)   30.66 to 662.34 um
east        between pairs 2 and 1                   32 (M3)   483.42 to 614.88 um, as in 1.3
south       core's west edge to the state memory's  110 (M2)  6.24 (``clk``) to 411.84 um
            halo
==========  ======================================  ========  =============================

Clock. ``clk`` enters 6.3 um from the southwest corner, and the trunk of five
``sg13g2_buf_16`` runs 1,637 um to the die centre (release 1.0: 1,889 um), where the tree
starts.

Power grid. The TopMetal1 straps keep release 1.0's rule: VSS-VDD pairs, each centred in
its slice of the core, with two straps of each net over every macro so that its Metal5
straps have two ways up. The filter memory, 596.48 um wide, bounds the pitch at 298.2 um,
so the 2,030.88 um core takes seven slices of 290.12 um (VSS 143.14 um from the core's west
edge; ``top_strap_slices`` in ``flow/compact.tcl``, worked out in ``flow/pdn.tcl``). The
drop of the three parts at release 1.0's design density of 89 mA/mm2 scales with the pitch:
rail 2.2 mV, stack 3.5 mV, strap 0.3 mV, 6.0 mV in all. The placement's density rises from
0.60 to 0.72, so the densest square may draw up to 1.2 times as much, 7.2 mV, a fifth of
the 36 mV limit. The chip's feed model is release 1.0's over the new outline: TopMetal2
straps 15 um wide, VDD and VSS alternating 50 um apart, so 100 um for each net, each feeding
the block's straps of its own net where they cross. ``signoff/power_sources_compact.toml``
holds those crossings, made by ``scripts/power_sources.py`` from release 1.4's routed DEF.

Spare cells. Release 1.1's set of ten groups, two over each half of the core-clock
registers of the registers, the error records, the sequencer, the demapper and the
engine's control, each of two inverters, two buffers, three NAND2, three NOR2, one A21OI,
one O21AI, one MUX2, one XOR2 and two scan flops (160 cells and 40 ties), is placed after
the first global placement (``place_spares`` in ``flow/compact.tcl``). The gates have every
input tied low. Unlike release 1.1's, the flops are clock-tree sinks and stand on the scan
chains: each takes ``clk``, the core reset of the register of its group nearest to the
group's centre, and ``scan_en``, and only ``D`` is tied low (review C2), so that a later
metal-only fix changes no clock net. The chains take them by place, and they end no chain,
since their data comes from no register. What they cost is measured against the same layout
without them (``make compact-spare-cost``, R19).

Release 1.5
-----------

Release 1.5 mends the figure of an overtaken drain (design review I2) and raises the
revision in ``ID`` and ``vendor_n_imp_id`` to 4, as ``doc/interface.rst`` specifies. It is a
metal-only ECO of release 1.4's routed database on release 1.4's spare cells, built in
``build/compact_eco1`` as the level ``weser_rx_compact_eco1``. Its RTL is release 1.0's with
the patches of releases 1.1, 1.3 and 1.5 (``eco/overtaken_drain_rtl.patch``). Releases 1.0
to 1.4 stay as they are.

Logic. The drain counter in ``regs`` restarts at ``tlast_seen``, the combinational
``s_axis_tlast`` handshake of the matched filter, and reads 0 in the next cycle. The last
beat's handshake is registered in the demapper (``last_accepted_q``), so ``frame_end``
(``burst_done[5]``) is high in the cycle after it, and ``DRAIN_MAX`` takes the count at the
end of that cycle. A drain whose own handshake fell in cycle T and whose last beat was taken
in cycle L thus leaves L - T. The change defers a handshake that meets a running drain to
that drain's ``frame_end``.

::

   drain_running    = drain_active & ~last_done_q              (eq_sequencer)
   drain_open       = drain_running & ~frame_end
   count_restart    = tlast_seen & ~drain_open | frame_end & restart_deferred
   restart_deferred <= tlast_seen & drain_open | restart_deferred & ~frame_end
   drain_count      <= count_restart ? {31'b0, ~tlast_seen} : drain_count + 1 (saturating)
   drain_long       <= ~count_restart & (drain_long | drain_count[10:0] == 2000)

``drain_open`` must be 1 from the first cycle in which ``drain_active`` reads 1 through the
last beat's cycle L, and 0 from the ``frame_end`` cycle on. ``drain_active``
(``state_q != IDLE``) rises at the edge that ends the ``drain_start`` cycle and is 1 in the
``frame_end`` cycle (the assertion on ``burst_done`` in ``eq``), but it can stay 1 after
``frame_end``. When the last beat is taken during carrier 5's writeback, ``frame_end`` comes
before the sequencer reaches ``FINISH``, ``last_done_q`` keeps it, and the sequencer reaches
``IDLE`` only after the rest of the writeback and one ``FINISH`` cycle. A handshake in those
cycles must restart the count at once, so ``drain_active`` alone is not enough.
``last_done_q`` rises at the edge that ends the ``frame_end`` cycle and falls at the
``drain_start`` edge of the next drain (its clock gate opens with ``drain_start``, and
``state_q`` is then ``IDLE``), so ``drain_running`` is 1 exactly from the first active cycle
through the ``frame_end`` cycle. It is a decode of the sequencer's flops ``state_q`` and
``last_done_q``, and ``frame_end`` is a decode of the demapper's flops ``last_accepted_q``
and ``last_carrier_q``, so ``m_axis_tready`` does not reach the new logic.
``drain_running`` is the only new wire between the units, from ``eq_sequencer`` through
``eq`` and ``weser_rx`` to ``regs``.

One flop is added: ``restart_deferred`` in ``regs``, on the free ``clk`` with the core reset
``rst_n`` like the counter beside it. It is set by a handshake while ``drain_open`` is 1 and
cleared at ``frame_end``, when ``count_restart`` applies the deferred restart. That restart
comes one cycle after L, so it loads 1, and the count reads 1 in the cycle after
``frame_end``, as if a handshake in cycle L had restarted it. The next drain's figure is
therefore exact when the next frame's handshake fell in cycle L and k cycles short when it
fell k cycles before L. Several handshakes in one drain set the same flag and give one
restart at its ``frame_end``. A handshake in the ``frame_end`` cycle finds ``drain_open`` at
0 and restarts the count normally (0 in the next cycle), whether or not a restart is
deferred, and so does one in any later cycle.

The deferred restart joins the root of the counter's existing restart net, since
``count_restart`` takes the place of ``tlast_seen`` for every bit. Bits 1 to 31 still load 0
on a restart, so their logic is unchanged. Bit 0 loads ``~tlast_seen``. A restart with a
handshake in its cycle loads 0, including one in the ``frame_end`` cycle of an overtaken
drain, and the deferred restart alone loads 1. Only bit 0 gains a gate.

``drain_long`` clears with ``count_restart``. Every restart loads 0 or 1 and clears it, so
the assertion ``drain_long_follows_count`` holds as in release 1.3. ``DRAIN_MAX``,
``drain_missed`` and ``irq`` are unchanged, and they take the whole figure because the count
is no longer restarted under a running drain. A new assertion,
``restart_deferred_within_drain``, requires ``drain_running`` whenever ``restart_deferred``
is set. The flag is set only before its drain's ``frame_end`` and cleared at it, and the
assertion fails if it ever carries a restart past the drain that deferred it.

The patched RTL synthesizes to 4,912 flops against release 1.3's 4,911; the new one is
``u_regs.restart_deferred``. ``make compact-eco-equiv-synth`` proves the patched RTL equal
to its synthesized netlist.

Mapping onto release 1.4's spares. ``make compact-eco-map`` compares release 1.4's routed
netlist with the patched synthesis, as release 1.3's mapping does, and takes each changed
cone in the spare set's nine cell types (``scripts/compact_eco_map.py``). The counter's bits
1 to 31 and ``drain_long`` read the restart with the other sense of what they read before,
so an added term on each would take 33 gates. The mapping instead drives the restart net
anew: the five loads of the net of ``_058901_`` (``~tlast_seen``, the root of the counter's
restart) take ``~count_restart`` from one new gate, and only bit 0 gains a term. The ``ID``
change is a term on each of ``rdata_q[0]`` to ``rdata_q[2]``. The map was written before the
ECO's first stage ran (R25):

=======================  ===========  ========================  =================  ======
new cell                 function     spare                     to its loads (um)  fanout
=======================  ===========  ========================  =================  ======
u_regs.restart_deferred  flop         spare_registers_0_14      59                 3
g1, g2                   inv, nand2   spare_error_records_0_1,  142, 4             1, 1
                                      spare_error_records_0_4
g3, g4                   inv, nand2   spare_error_records_0_0,  144, 7             1, 1
                                      spare_error_records_0_5
g5, g6                   nand2, inv   spare_error_records_0_6,  129, 82            1, 1
                                      spare_registers_1_1
g7, g8, g9               inv, a21oi,  spare_registers_0_0,      105, 13, 12        1 each
                         inv          spare_registers_0_10,
                                      spare_registers_0_1
g10                      a21oi        spare_registers_1_10      180                6
g11                      a21oi        spare_error_records_0_10  86                 1
g12, g13, g14            o21ai,       spare_registers_0_11,     7, 6, 8            1 each
                         nand2,       spare_registers_0_6,
                         nand2        spare_registers_0_5
=======================  ===========  ========================  =================  ======

g1 to g6 make the ``ID`` bits, g7 to g9 bit 0's load of ``~tlast_seen``, g10 and g11 the
restart and ``drain_open``, and g12 to g14 the flag's next state. The change uses 14 of the
140 spare gates and 1 of the 20 spare flops. Each group holds one ``a21oi``, so g10 took the
one 180 um from its loads after bit 0's gate had taken the nearer one. Of the released nets
that gain loads the largest, the ``ID`` decode of ``_052996_``, goes from 4 to 7, and the new
restart net drives 6, so every touched net stays within the fanout limit of 8.

The flop takes ``spare_registers_0_14``, one of 14 free spare flops on ``clk`` whose reset
comes from the same source as the counter's 32 flops (``_047495_``, net ``net5248``). It is
a sink of the leaf ``clknet_leaf_19_clk_trunk_net_4`` and flop 652 of 696 on chain 6 in
release 1.4 already, so the ECO changes no clock net and no chain, and only its ``D`` pin
and its ``Q`` net, which was its chain link alone, change. A mapping that named another
reset (the APB's) stops with no free spare flop, and a fanout limit of 5 stops on the ``ID``
decode, so both rules are applied.

Nets rerouted. 34 nets change their pins: the 14 new nets, the 9 ties that the used spares
leave, and 11 released nets (5 cone inputs, the restart root that hands its loads to g10,
the 4 nets that the changed pins leave and the used flop's chain link). That is the bound of
the configuration's goal ``nets_rerouted``. The spare set keeps 126 gates and 19 flops.

Release 1.6
-----------

Release 1.6 mends two faults of the slot writer's flags and raises the revision in ``ID``
and ``vendor_n_imp_id`` to 5. It is a metal-only ECO of release 1.5's routed database on
the spare cells that release 1.5 left free, built in ``build/compact_eco2`` as the level
``weser_rx_compact_eco2``. Its RTL is release 1.0's with the patches of releases 1.1, 1.3,
1.5 and 1.6 (``eco/writer_flags_rtl.patch``). Releases 1.0 to 1.5 stay as they are.

Logic. Both changes are in ``slot_wr``, and one new wire runs to it from the top.

::

   pend_window  <= beat_write ? (symbol == 137) & ~sample_last : pend_window
   burst_formed[c] = y_valid & beat_last & (beat_carrier == c)          (weser_rx)
   pending      <= start_now ? 6'b111111 : pending & ~burst_formed
   pending_open  = pending & ~burst_formed
   overrun_kept  = overrun_erase & ~burst_formed

A stream's mark is set from the write stage, one cycle after its beat, while the beat's
``s_axis_tlast`` clears it in the beat's own cycle, so a set from a beat that also ends the
frame must not happen. Beats are at least 12 cycles apart, so no other beat can meet the set.
``burst_formed`` is the cycle in which ``eq_sequencer`` hands a carrier's last beat to the
demapper, which is the cycle in which that beat's erased flag (``beat_erased``, from
``overrun_erase``) is fixed. ``overrun_erase`` is registered, so a write judged in the cycle
before reaches the flag, and one judged in the ``burst_formed`` cycle is left out of
``pending_open`` and reaches no burst of the current drain. A flag set by a delivered stream
in that cycle or later is kept past ``burst_formed`` and erases the carrier's next burst,
and ``wr_ev_valid`` logs it as a new burst's record. ``y_valid`` is ``ready_q &
~write_stall_q`` and ``beat_last`` a decode of the sequencer's flops, so ``m_axis_tready``
does not reach the new logic. ``burst_done`` keeps its other loads (``regs``, ``corr`` and
the sequencer).

The patched RTL synthesizes to the same 4,912 flops as release 1.5. ``make
compact-eco2-equiv-synth`` proves the patched RTL equal to its synthesized netlist.

Mapping onto release 1.5's spares. The release 1.5 mapping compares the two netlists on
random words, which almost never reach a last beat (``beat_last`` needs seven position bits
and two state bits), so it could not tell ``burst_formed`` from zero and built 93 gates. For
release 1.6 ``scripts/writer_flags_cones.py`` finds each released net that the change needs
by its truth table over the registers that it reads: ``beat_last`` (12 registers, with
``ERASED`` encoded as 1), ``y_valid`` and, among the writer flags' cones, the net of
``~burst_done[c]`` for each carrier (4 registers). Of each ``~burst_done[c]`` net only the
loads whose cones end at ``pending``, ``overrun_erase`` and ``wr_ev_valid`` take
``~burst_formed[c]``, 2 or 3 a carrier, and the others keep it. ``pend_window`` takes its
old data ANDed with ``~(beat_write & sample_last)``, and ``rdata_q[0]`` goes back to release
1.4's net, which release 1.5's gates had masked. ``beat_last`` comes from the engine 1.2 mm
east of the writer, and its ``o21ai_1`` already drives a wire 315 um east, so a copy of that
gate on the same inputs stands beside it and starts the way west through four ``buf_2``
steps, and ``beat_last`` meets the early decode of ``y_valid`` and the carrier in the last
gate before each load. The map step places each gate at the mean of all the pins that it
joins (``--spread``), holds the copy and the first repeater beside the released gate
(``--near``), keeps those gates and the buffers, and refuses new net names that a released
net already has. The map:

========  ========  ========================  =================  ======  ========================
new cell  function  spare                     to its loads (um)  fanout  drives
========  ========  ========================  =================  ======  ========================
g1        a21oi     spare_error_records_1_10  343                1       u_slot_wr.pend_window D
g2        inv       spare_error_records_1_0   18                 1       g1
g3        nand2     spare_error_records_1_6   222                3       3 loads of _061891_
g4        nor2      spare_error_records_1_7   2                  1       g3
g5        nand2     spare_error_records_1_4   213                2       2 loads of _052565_
g6        nor2      spare_sequencer_0_7       260                1       g5
g7        nand2     spare_error_records_1_5   205                2       2 loads of _052563_
g8        nor2      spare_sequencer_0_8       260                1       g7
g9        nand2     spare_sequencer_0_6       313                3       3 loads of _052566_
g10       nor2      spare_sequencer_0_9       8                  1       g9
g11       nand2     spare_sequencer_0_4       59                 4       g10, g4, g6, g8
g12       nand2     spare_sequencer_0_5       307                2       2 loads of remap9479
g13       nor2      spare_error_records_1_9   255                1       g12
g14       nand2     spare_registers_1_4       365                2       2 loads of fanout8707
g15       nor2      spare_error_records_1_8   375                1       g14
g16       nand2     spare_engine_control_0_5  446                3       g11, g13, g15
g17       nand2     spare_engine_control_0_6  524                1       g4
g18       buf_2     spare_error_records_0_3   129                1       u_regs.rdata_q[0] D
g19       buf_2     spare_error_records_1_2   19                 6       g12, g14, g3, g5, g7, g9
g20       buf_2     spare_engine_control_0_3  538                1       g19
g21       buf_2     spare_engine_control_1_2  451                1       g20
g22       buf_2     spare_demapper_0_3        355                1       g21
g23       o21ai     spare_demapper_0_11       8                  1       g22
========  ========  ========================  =================  ======  ========================

g1 and g2 make ``pend_window``'s data, g7, g5, g3, g9, g12 and g14 the ``~burst_formed``
nets of carriers 0 to 5, g4, g6, g8, g10, g11, g13, g15, g16 and g17 the early decode, g18
``ID``'s bit 0, g23 the copy of ``beat_last``'s gate and g22 to g19 the repeaters. The writer
has no spare group of its own, so the nearest free ``nand2`` gates for carriers 3 to 5 stand
in ``spare_sequencer_0`` and ``spare_registers_1``, 310 to 370 um away. The change uses 23 of
the 126 spare gates that release 1.5 left and no spare flop. Every touched net stays within
the fanout limit of 8.

Timing. The worst new path runs from ``backward_q`` through the copy of ``beat_last``'s
gate, the four repeaters, g14 and the writer's logic to ``wr_ev_valid``. The sign-off's
timing gives it +0.546 ns of setup slack at the slow corner, the design's worst, and hold is
unchanged (+0.060 ns). The flow's own timing reads +0.853 ns there, so the sign-off's
extraction is about 0.3 ns more pessimistic on these long wires.

Nets rerouted. 56 nets change their pins: the 23 new nets, the 12 ties that the used spares
leave, and 21 released nets (14 that the new gates read, the 6 ``~burst_done`` nets that
hand loads to the new nets, and release 1.5's ``ID`` net, which loses its load). The
detailed router also moved two untouched nets aside for them,
``u_regs.u_err_bank.u_record[2].time_q[28]`` and ``u_record[3].time_q[25]``, so the routed
design differs from release 1.5's in 58 nets, the bound of the configuration's goal
``nets_rerouted``. The spare set keeps 103 gates and 19 flops.

Release 1.7
-----------

Release 1.7 gives the slot writer a second flag a carrier, for the carrier's next burst, and
raises the revision in ``ID`` and ``vendor_n_imp_id`` to 6. It is a metal-only ECO of
release 1.6's routed database on the spare cells that releases 1.5 and 1.6 left free, built
in ``build/compact_eco3`` as the level ``weser_rx_compact_eco3``. Its RTL is release 1.0's
with the patches of releases 1.1, 1.3, 1.5, 1.6 and 1.7 (``eco/overrun_next_rtl.patch``).
Releases 1.0 to 1.6 stay as they are.

Logic. A write by a stream that has delivered its next frame while its carrier's burst is
pending erases the pending burst, as ``overrun_erase`` already does, and sets
``overrun_next``, which holds until the pending burst's last beat is formed and then passes
to ``overrun_erase``. Per carrier ``c``, with ``write`` the carrier's one-hot beat write by a
delivered stream while ``pending[c]`` is set:

::

   overrun_next  <= (overrun_next | write) & pending
   keep           = (overrun_next | ~burst_formed) & (write ? overrun_next : overrun_erase)
   overrun_erase <= overrun_set | keep
   wr_ev_valid   <= |(overrun_set & ~keep)

``keep`` is the flag that the carrier's burst after this cycle already has. In the
``burst_formed`` cycle it is ``overrun_next``, which hands the flag over. A write that newly
sets ``overrun_next`` keeps nothing, so it logs one ``OVERRUN`` event even when the pending
burst is erased already, and a write that erases both bursts logs one event for the two.
``overrun_next`` is only ever set together with ``overrun_erase``, so outside the
``burst_formed`` cycle ``keep`` may read either. The write is taken from registers alone
(``pending``, not ``pending & ~burst_formed``): in the ``burst_formed`` cycle such a write
already erases the next burst through ``overrun_set``, and the flag that it leaves set for one
cycle more reads as the same erasure. ``burst_formed`` reaches only the last gate before the
loads of the old ``~kept`` net.

The patched RTL synthesizes to 4,918 flops, 6 more than release 1.6. ``make
compact-eco3-equiv-synth`` proves the patched RTL equal to its synthesized netlist.

Mapping onto release 1.6's spares. ``scripts/overrun_next_cones.py`` finds in release 1.6's
netlist each net that the change reads and proves it by its exact function over the
registers that it reads: the ``~burst_formed`` gate of each carrier, the beat write, the
decodes of carriers 0 and 4, ``stream[3:2] != 1`` and ``stream[2:1] != 1``, and the two
halves of ``delivered[sample_stream]`` for ``stream[1]`` 0 and 1 (equal on the twelve valid
streams). In release 1.6 each carrier's ``overrun_erase & ~burst_formed`` is one ``nand2``
whose two loads are the flag's next state and the record's cone, and both loads take the
new ``~keep``. The cones are written as spare cells, since the spare groups near the writer
have few ``nand2``, ``nor2`` and inverters left: an ``a21oi`` with both AND inputs joined
serves as a ``nor2``, and ``next ? pending : write`` as a ``mux2`` serves as the flag's next
state for carrier 2. A first automatic map took the decode gates to the demapper's groups,
1.7 mm away, and its flow timing read -5.2 ns, so ``flow/overrun_next_spares.txt`` names the
spare of every gate and flop. Each carrier's last two gates before the writer (the ``mux2``
and ``o21ai`` of ``keep``) stand in one group between that carrier's ``~burst_formed`` gate
and the writer, one group a carrier, as each of the six nearest groups has one free ``o21ai``
and one free ``mux2``. A ``buf_2`` beside four of the ``o21ai`` drives the way to the writer,
three beside ``~burst_formed`` gates take the branch to another group (without them the
released path to ``wr_ev_valid`` lost 0.35 ns), and one carries the delivered write east.

=================  ======================================================================
cells              use
=================  ======================================================================
6 ``sdfrbpq``      ``overrun_next[0..5]``, spare flops on ``clk`` with the flags' core
                   reset, already on the clock tree and the chains
6 ``o21ai``,       ``~keep`` and the ``mux2`` before it, one pair a carrier
6 ``mux2``
1 ``mux2``,        ``delivered[sample_stream]`` and the delivered write
1 ``nand2``
4 ``nor2``         the decodes of carriers 1, 2, 3 and 5
6 ``nand2``,       the write of each carrier (pending and decoded, then with the delivered
3 ``nor2``,        write)
3 ``a21oi``
16 cells           ``overrun_next``'s next state (a ``nor2``, an inverter and a ``nor2`` or
                   ``a21oi`` for five carriers, one ``mux2`` for carrier 2)
10 ``buf_2``       repeaters, and ``ID`` bits 0 and 1
=================  ======================================================================

The change uses 56 of the 103 spare gates that release 1.6 left and 6 of the 19 spare flops.
Every touched net stays within the fanout limit of 8. ``ID``'s bit 0 returns to release
1.5's net and bit 1 to release 1.4's.

Timing. The sign-off's timing gives +0.207 ns of setup slack at the slow corner (R33's slack
check, R34), on carrier 4's flag: the decode of carrier 4 in release 1.6's netlist, 600 um to
the carrier's gates in ``spare_sequencer_1``, and its next state in
``spare_engine_control_1``. Hold is +0.060 ns. The flow's own timing reads +0.506 ns, release
1.6's worst path, which the change does not touch, and +0.719 ns through the new cells.

Nets rerouted. 131 nets change their pins: the 56 new nets, the 30 ties that the used spares
leave, and 45 released nets (the cone inputs, the 6 ``~kept`` nets that hand their loads to
the new gates, the used flops' chain links and release 1.6's two ``ID`` nets). The detailed
router also moved 7 untouched nets aside, so the routed design differs from release 1.6's in
138 nets, the bound of the configuration's goal ``nets_rerouted``. The spare set keeps 47
gates and 13 flops.

Sign-off of every level
-----------------------

``make signoff`` builds each level's layout and views and reads them, then starts that
level's sign-off run, and then runs its own checks; the levels go side by side, each after
the level whose layout it reads (``scripts/run_levels.sh``). How many runs go at once, and
with how many cores each, follows from the measured CPU time and memory of the runs, which
``scripts/run_usage.py`` sums over every process of a run every few seconds.

The first derivation took one probe: release 1.0's whole sign-off alone at ``-j 3``
(``runs/r18_probe_usage.tsv``), stopped after 4,596 s, when every check but the DRC's
extra-rules decks had passed. It had used 2.34 cores on average and 10.73 GiB at most (at
763 s, in the RTL comparison), so four runs of three cores (42.9 GiB, 12 cores) were set.
That was wrong: the probe had stopped while only two DRC decks ran beside the sign-off's
main process. In R18 the four runs reached their DRC together, each with its main process
(5 to 6.5 GiB) and three decks of about 2.5 GiB at once, and each run's peak rose to 12.0
to 13.8 GiB; the machine's free memory fell to 0.6 GiB, and a swap file, added by hand
during R18, kept the runs from being killed. The four runs also slowed the RTL comparison of
the three patched levels past its steps' time-outs (R18): it failed there after more than
7,200 s with registers left unmatched, and passed in 774 s when run again with two other
runs beside it.

==============================  ===================================================
figure                          R18's four runs, side by side at ``-j 3``
==============================  ===================================================
wall time                       7,619 to 8,100 s
CPU time                        2.73 to 2.87 cores on average
peak memory of a run            11.97 to 13.83 GiB, in the DRC, with three decks at once
memory of the machine           47 GiB, 46 GiB free before the runs, no swap
==============================  ===================================================

Runs at once and cores, as first set: three runs of three cores, from R18's peaks (three
runs need 41.5 GiB) and CPU time (2.7 to 2.9 cores on average). R21 ran ``make signoff``
over all five levels so: the memory held (peaks of 11.3 to 13.1 GiB, at least 9 GiB free),
but the sign-off's rtl check of the patched RTL failed in three of the four levels that
read it (releases 1.1, 1.2 and 1.4), as in R18, and passed in the fourth (release 1.3).

Why the rtl check failed in whole runs (R23). The check pairs the registers of the RTL and
of the routed netlist by name, and searches for partners of the rest by simulation and
proof, for at most 30 minutes of wall time, which ``patience`` does not multiply. Each of
the search's solver calls waits for one of the run's ``-j`` slots. In a whole run at
``-j 3`` the slots are held by the DRC decks (up to four at once, the longest about 55
minutes), by LVS and by the bench's and mutants' simulations, so the search can spend its
time waiting: the first reading's comparison took an hour or more in every whole run, against
about 1.5 minutes alone. In the failing runs the check then read the RTL a second time,
optimised, and in that reading the two unpacked arrays ``u_mf.count`` and ``u_corr.token`` are named bit by bit over
the whole array, where the netlist names them by element and bit: 147 registers of each side
without a partner, reported as different with all they feed. The design gives the reader
the same description, sources and order at every level, and the netlists keep the arrays'
names, so nothing in the project makes those registers unpaired in the first reading. R23
records the comparison.

Slots of a run. A run must hold its DRC decks (at most four at once), its LVS and at least
one slot more, so that a solver call never waits for a deck: five slots are held for up to
an hour, and seven leave two to the simulations and the rtl check's search. More slots do
not raise the peak memory, since the decks are at most four.

Runs at once. A run's peak is its main process (5 to 6.5 GiB) and four decks of about 2.5
GiB, 16.5 GiB in all. Two runs take 33 GiB of the machine's 47 GiB and leave 14 GiB to the
builds and own checks beside them (a router session took at most 1 GiB); three would need
49.5 GiB. Two runs of seven slots take 14 of the 15 cores.

==========================  =======  ==============================================
setting                     value    derivation
==========================  =======  ==============================================
``SIGNOFF_LEVEL_JOBS``      7        four DRC decks, LVS and two slots more
``SIGNOFF_LEVEL_RUNS``      2        2 x 16.5 GiB of 47 GiB; 2 x 7 of 15 cores
``patience``                2        kept from R18; it does not reach the search
==========================  =======  ==============================================

Families. A whole run takes about two hours and up to 16.5 GiB, so six levels, at two at
once, do not fit one call of about five hours. ``make signoff`` therefore takes the levels
in families, each a call of its own from a clean checkout that builds every database its
levels read:

=========  ==================================================  ==============================
family     levels                                              call
=========  ==================================================  ==============================
base       ``weser_rx``, ``weser_rx_eco1``, ``weser_rx_eco2``  ``make signoff FAMILY=base``
compact    ``weser_rx_compact``, ``weser_rx_compact_eco1``,    ``make signoff FAMILY=compact``
           ``weser_rx_compact_eco2``
grade      ``weser_rx_130``                                    ``make signoff FAMILY=grade``
=========  ==================================================  ==============================

``make signoff`` without ``FAMILY`` runs the three in turn. The base family builds three
layouts and runs two levels at once and then the third, about four hours of runs after the
builds; the compact family builds release 1.0's and 1.1's layouts, which release 1.4's
frozen start reads, and runs two of its three levels at once and then the third; the grade
family builds release 1.1's layout before its own.

Verification
------------

The model in ``model/`` implements every rule above and is the reference for the
testbench's expected outputs. The testbench is written from this specification and
``interface``, separately from the RTL. Its runs are listed in ``tb/README.rst``.
