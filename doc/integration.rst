Integration notes
=================

Weser-RX is one of two receiver slices of the baseband ASIC. It is delivered as a hardened
block with its abstract (LEF), timing views (Liberty for the slow, typical and fast
corners), netlist, parasitics (SPEF), constraints (SDC) and GDS, all built by ``make``.

Channelizer
-----------

The channelizer feeds the slice over ``s_axis`` at two samples per symbol for each of the
twelve carrier-branch streams, interleaved in any order. It must place ``s_axis_tlast`` on
sample 509 of the slice's frame, which starts 4 symbols (8 samples) after the air slot
starts. A burst with a timing offset within plus or minus 4 symbols then lies inside the
frame with its filter and equalizer windows. All six carriers share slot timing. The slice
holds ``s_axis_tready`` low for at most 11 cycles after each sample, which the real rate
(one sample every 266 cycles) never meets.

Within a frame the twelve ``s_axis_tlast`` beats should arrive within 4,096 cycles of the
eighth one. A stream whose ``s_axis_tlast`` is late, or early by less than 16,384 cycles,
loses only its own carrier's burst for that frame. Two cases cost more:

* A missing ``s_axis_tlast`` costs its carrier that frame's burst and the next frame's. The
  stream is marked late at the drain that the time-out starts, its next frame's samples
  fall past the saturated count, and its next ``s_axis_tlast`` only closes the late
  frame.
* An ``s_axis_tlast`` more than 16,384 cycles before the other streams' (about five samples
  early at the real input rate) lets the long time-out drain every carrier before the others
  have delivered, so all six carriers lose that frame's burst, each with a single erased
  beat.

Channel decoder
---------------

Each slot produces, within 2,000 cycles of the frame's last ``s_axis_tlast``, a burst of
220 soft-bit beats for every carrier in carrier order, or a single erased beat for a
carrier that could not be processed. The decoder must read the erased flag on a burst's
last beat before it uses the burst. The slice tolerates back-pressure that holds its output
for up to 50,000 cycles in a slot. Longer back-pressure erases bursts.

Clocks and resets
-----------------

``clk`` (115 MHz) comes from the chip's clock generator at the block's southwest corner,
and ``pclk`` (50 MHz) is asynchronous to it. Inside, ``clk`` reaches the registers about
2.0 ns after its pin at the slow corner and ``pclk`` about 0.6 ns after its pin (the timing
models give the earliest and latest arrival at each corner). Each reset is active low, may
be asserted at any time, alone or with the other, and is released through a two-flop
synchronizer in its own domain, so its release needs no timing at the chip beyond the bound
of one core period that the constraints give. ``s_axis_tready`` rises at the third ``clk``
edge after ``rst_n`` rises, so the first sample can be accepted at the fourth, and each
stream's samples count from its first ``s_axis_tlast`` after that. APB accesses succeed
once the core is ready: 6 to 8 ``pclk`` cycles after the release, up to 9 after a reset of
at most two ``clk`` cycles, up to 16 when the reset met a transfer whose request the core had
not yet answered (also one started up to two ``pclk`` edges after the assertion), and up to
11 after the later release when ``presetn`` is reset with it.
A reset of the APB side alone does not disturb the soft-bit stream.
Software must expect ``pslverr`` on any access while the core is in reset.

Pins and port budgets
---------------------

The abstract gives each pin's position. Sample inputs and ``s_axis_tready`` are on the west
edge, soft bits and ``irq`` on the east edge, both on Metal3. APB, clocks, resets, scan and
``test_mode`` are on the south edge on Metal2, with ``clk`` within 20 um of the southwest
corner.

The block was closed with these delays outside it, counted from the mean clock arrival at
its registers, and with these drivers and loads. The chip must keep its own side within
them.

==========================================  ================  ==================================
ports                                       outside delay     driver or load assumed
==========================================  ================  ==================================
``clk``, ``pclk``                                             ``sg13g2_buf_8``
``s_axis_tdata``, ``_tuser``, ``_tlast``,   3.5 ns            ``sg13g2_buf_4``
``_tvalid``
``s_axis_tready``                           3.5 ns            10 fF
``m_axis_tdata``, ``_tuser``, ``_tlast``,   4.8 ns            50 fF
``_tvalid``
``m_axis_tready``                           4.8 ns            ``sg13g2_buf_4``
``irq``                                     4.3 ns            50 fF
APB inputs                                  9.0 ns            ``sg13g2_buf_4``
``prdata``, ``pready``, ``pslverr``         9.0 ns            20 fF
``scan_in``, ``scan_out``                   30% of the chain  ``sg13g2_buf_4``, 20 fF
                                            clock's period
``rst_n``, ``presetn``                      one core period   ``sg13g2_buf_4``
                                            at most
==========================================  ================  ==================================

Interrupt and error records
---------------------------

``irq`` is a level. Software reads ``valid_summary``, then the records, and clears each by
writing 1 to bit 0 of its ``status_i``. Corrected errors do not interrupt unless enabled in
``control_i``.

Power and layout
----------------

The block's supply pins are its TopMetal1 straps, 2.2 um wide in VSS-VDD pairs every
292.2 um. The block uses Metal1 to TopMetal1 and leaves TopMetal2 free. The abstract
obstructs Metal1 to TopMetal1 everywhere but at the pins, so the chip may route over the
block on TopMetal2 only, between its own supply straps. The static IR drop limit of 3% per
rail is the block's share of the chip's budget, counted from the TopVia2 feed points
described below to the cells. The chip's drop up to those points comes on top.

Over the block the chip's TopMetal2 straps must run horizontally, VDD and VSS alternating,
at least 15 um wide and at most 100 um apart for each net, and join every TopMetal1 strap of
their own net with TopVia2 where they cross. The block's IR sign-off feeds it at exactly
these crossings, with VSS straps centred at multiples of 100 um from the block's origin and
VDD straps 50 um above them. At this pitch a TopMetal1 strap drops about 0.3 mV between two
feed points at the block's peak current density, and 15 um straps every 50 um cover 30% of
TopMetal2, above the layer's 25% minimum density, while leaving 35 um gaps for the chip's
own wiring.

Scan
----

Eight scan chains run from ``scan_in[N]`` to ``scan_out[N]``: chains 0 to 6 on ``clk``
(about 690 flops each) and chain 7 on ``pclk``. Shift at 25 MHz with ``scan_en`` and
``test_mode`` high. ``scan_en`` also opens every clock gate, and ``test_mode`` lets both
resets through their synchronizers directly and disables the SRAMs. In functional mode both
must be held low. Every chain ends on a flop with a reset, so ``scan_out`` is known after
reset.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the routed database, and
``make read-views`` reads them back against the block's limits.

==================================================  ===============================================
file                                                content
==================================================  ===============================================
``weser_rx.gds``                                    layout with the kit's cells and SRAMs merged
``weser_rx.lef``                                    abstract: outline, signal pins, supply straps on
                                                    TopMetal1, obstructions on Metal1 to TopMetal1
                                                    outside the pins
``weser_rx_slow.lib``, ``_typical``, ``_fast``      timing model of the functional mode at each
                                                    corner, with the die's area and the leakage
``weser_rx.v``                                      netlist without supplies, for integration
``weser_rx_pg.v``                                   netlist with ``VDD`` and ``VSS``, for LVS
``weser_rx.spef``                                   parasitics, for every corner
``weser_rx_func.sdc``, ``weser_rx_shift.sdc``       clocks, port budgets and boundary exceptions of
                                                    each mode
==================================================  ===============================================

The kit has one extraction model, so one SPEF serves all three corners. The port delays in
the constraints count from the clock pin of a reference register whose arrival is nearest
the mean of the block's registers, and each file states that mean for every corner. The
timing models count from the ``clk`` and ``pclk`` pins and give the earliest and latest
insertion delay as clock tree paths. Neither carries the block's drivers or loads, since the
chip's own replace them. The constraints keep only exceptions at the ports, so the crossings
between ``clk`` and ``pclk`` inside the block are bounded by the block's own constraints
(``constraints/``) and not by these files. The models are written in functional mode only, so
scan shift at the chip is timed flat, on the netlist and the SPEF.

Release 1.1
-----------

Release 1.1 adds the read-only register ``ERASED_LAST`` at 0x01C and reads 0x5752_0002 in
``ID`` and in the low word of ``vendor_n_imp_id``, so software tells the releases apart by
``ID[15:0]``. The site controller can read ``ERASED_LAST`` once the slot's soft bits have
left, or at any later time before the next drain ends: bits [5:0] name the carriers whose
burst was erased, and bits [31:16] equal ``FRAMES[15:0]`` when the register belongs to the
last drain. Nothing else at the ports changes.

The ECO keeps the pins, their order, the outline and the place of every cell of release
1.0, so the abstract of release 1.1 equals that of release 1.0 line for line
(``make eco-read-views``). The new logic, its buffers and the spare cells sit in free sites
of the base layers, so release 1.1 needs a new set of all masks. The chip takes the new
GDS, netlist, SPEF and timing models, which ``make views`` writes into ``build/eco/views``.

Spare cells for the next fix. Ten groups of spare cells stand over the units that a fix is
most likely to touch, two over each of the registers, the error-record bank, the sequencer,
the demapper and the engine's control. They are named ``spare_UNIT_N_K`` (for example
``spare_demapper_1_14`` is a scan flop of the second group over the demapper), and each
group holds two inverters, two buffers, three NAND2, three NOR2, one AOI21, one OAI21, one
MUX2, one XOR2 and two scan flops, with every input on a ``tielo`` cell named
``spare_UNIT_N_tieK``. A metal-only fix takes the nearest group: it disconnects the inputs
that it needs from their tie, wires them and the outputs on Metal2 to Metal5, and leaves the
base layers alone. A spare flop that a fix uses needs its ``CLK`` on a leaf net of the clock
gate of its new neighbours and its ``RESET_B`` on the reset net of those flops, and it joins
a scan chain between two flops of that chain, with the chain lengths in the scan shift run
updated. Spare flops keep their clock tied off until then and are on no chain.

Release 1.2
-----------

Release 1.2 is the 130 MHz grade of release 1.1 for the chip's next variant. Its function,
registers and ``ID`` (0x5752_0002) are release 1.1's, and its outline and every pin, with
layer, shape and order, equal release 1.1's, so the chip places either layout in the same
spot without a change of its own routing. The abstracts differ only in their antenna
figures (``make g130-read-views`` compares them).

What changes for the chip is the timing and the power:

* ``clk`` runs at 7.692 ns. The port budgets outside the block are those of release 1.1, so
  the inside shares of the ``s_axis`` and ``m_axis`` ports and ``irq`` shrink with the
  period, and the chip's own paths keep what they had. The scan ports take 2.3 ns outside
  in ``func`` mode, and shift stays at 40 ns.
* The timing models, netlist, SPEF and constraints are the grade's own, in
  ``build/g130/views`` (``make g130-views``), with the same port and pin names. The SDC of
  ``func`` carries the grade's period, 3% setup uncertainty and its bounds of one core period
  on the resets and the APB crossing.
* The block draws about 13% more power at 130 MHz on the same workload, and its static drop
  stays far under the 3% limit on the chip's TopMetal2 grid (see the README's figures).

Release 1.2 is a new layout from synthesis, so it needs a new set of all masks. It has no
spare cells, so a later fix to it needs new base layers as well.

Release 1.3
-----------

Release 1.3 tells the firmware when a slot drain misses the decoder's window of 2,000
cycles. ``STATUS`` bit 2 is set while ``DRAIN_MAX`` holds a figure above 2,000, and ``irq``
is now also high while that bit is set, so the interrupt handler reads ``STATUS`` as well
as the error bank's ``valid_summary`` to find the source. A write to ``DRAIN_MAX`` with a
``pstrb`` bit set clears both. ``ID`` and the low word of ``vendor_n_imp_id`` read
0x5752_0003. A drain that is still running when the next frame's last ``s_axis_tlast`` is
accepted is counted from that later handshake, as ``DRAIN_MAX`` has counted since release
1.0, so such a drain sets the bit only if its remainder passes 2,000 cycles; it takes a
decoder stall of more than one frame.

The change is a metal-only ECO on release 1.1's layout. Every cell of release 1.1, with its
place and size, stays as it is, spare cells and fill included, so the chip keeps release
1.1's base layers. The masks to make again are Metal1 to Metal5 and Via1 to Via4 (``make
eco2-masks`` compares the two GDS files layer by layer); Cont and the layers below, and
TopVia1, TopMetal1, TopVia2 and TopMetal2, are release 1.1's. The abstract equals release
1.1's line for line (``make eco2-read-views``), so the chip's floorplan and routing do not
change.

The chip takes release 1.3's GDS, netlist, SPEF and timing models, which ``make views``
writes into ``build/eco2/views``. The netlist keeps the spare cells' instance names: the two
new flops are ``spare_registers_1_15`` (``drain_long``) and ``spare_registers_1_14``
(``drain_missed``), and the plan's release 1.3 section maps every used spare to its
function. The ``irq`` arc of the timing models now also starts at ``drain_missed``'s clock;
the port keeps its budget. Scan chains 3 and 4 grow by one flop each (693 flops), and the
chip's test program takes the new lengths from the scan shift run.

Spare cells left. Release 1.3 uses 23 of the 140 spare gates and 2 of the 20 spare flops, 18
of them from the two groups over the registers. The groups over the sequencer, the demapper
and the engine's control are nearly whole, and a further fix in the register block would
draw on the error bank's groups.

Release 1.2 does not carry the change. It has no spare cells, so the flag would need new
base layers there.

Release 1.4
-----------

Release 1.4 is the slice for the chip's second floorplan, which reserves at most 2.78 mm2
for it. Its function, registers and ``ID`` (0x5752_0003) are release 1.3's, built from the
same RTL, so firmware and the testbench see no difference; only the layout is new.
Release 1.4 is commit ``ec569f3``; its release run R22 ended in SIGNOFF PASS, and its views
are built from that commit with ``make compact-views``.

Outline and abstract. The die is 2,091.36 x 1,304.10 um (2.727 mm2), sized at 70% starting
utilization (the plan's release 1.4 section). The abstract (``build/compact/views``) has
release 1.3's 181 signal pins on the same edges, layers and in the same order along each
edge (``make compact-read-views`` compares them with release 1.3's abstract): the sample
stream on the west edge (Metal3, 30.66 to 662.34 um from the south edge), the soft bits and
``irq`` on the east edge (Metal3, 483.42 to 614.88 um), and the APB, clock, resets and scan
ports on the south edge (Metal2, 6.24 to 411.84 um from the west edge), with ``clk`` 6.3 um
from the southwest corner. Positions along the west and south edges are closer together
than in release 1.3, so the chip's nets reach the same pins in the same order over a
shorter stretch. Metal1 to Metal5 are blocked but at the pins, the supply pins are the
block's TopMetal1 straps, and nothing of the block lies on TopMetal2.

Power. The block's VDD and VSS straps run upright on TopMetal1, seven pairs 290.12 um apart.
The chip feeds them as for release 1.0: horizontal TopMetal2 straps 15 um wide, VDD and VSS
alternating 50 um apart, each joining the block's straps of its own net where they cross
(``signoff/power_sources_compact.toml`` lists those points). On the workload the block
draws 11.03 mW at the typical corner (2.30 mW of it in the clock tree), and the static drop
is 0.23% on VDD and 0.21% on VSS (R20).

Timing views. The chip takes release 1.4's GDS, LEF, the netlists with and without supply
pins, the SPEF, the Liberty views at the slow, typical and fast corners (each written in a
session with one corner) and the SDC of each mode, which ``make views`` writes into
``build/compact/views``. The port budgets, drivers and loads are release 1.0's.

Scan and spare cells. The eight chains hold 4,932 flops, the 20 spare flops among them:
chains 0 to 6 on ``clk`` hold 695 or 696 flops and chain 7 on ``pclk`` 63, and the chip's
test program takes the lengths from the scan shift run. Release 1.4 carries release 1.1's
spare set of ten groups (140 gates and 20 flops, names ``spare_*``), whose flops are already
on the clock tree and the chains, so a later metal-only fix needs no new clock wiring.

Release 1.5
-----------

Release 1.5 mends the figure of a drain that the next frame overtakes. It is commit
``b7613ca``, signed off by its release run R29, and its views are built from that commit
with ``make compact-eco-views``. When the next frame's
last ``s_axis_tlast`` is accepted while a drain still runs, ``DRAIN_MAX`` now takes that
drain's whole length, and ``STATUS`` bit 2 and ``irq`` follow it as for any other drain. The
next drain is counted from the cycle after the overtaken drain's last beat, so its figure is
exact when the two handshakes meet and short by the overlap otherwise
(``doc/interface.rst``). ``ID`` and the low word of ``vendor_n_imp_id`` read 0x5752_0004.
Firmware that reads ``DRAIN_MAX`` needs no change, and a stall that used to hide behind the
next frame now sets the flag.

The change is a metal-only ECO on release 1.4's routed layout. Every cell keeps its place
and size, so the chip keeps release 1.4's base layers; the masks to make again are Metal1
to Metal5 and Via1 to Via4 (``make compact-eco-masks``). The abstract equals release 1.4's
line for line (``make compact-eco-read-views``), so the chip's floorplan, pins and power
feed do not change.

The chip takes release 1.5's GDS, netlists, SPEF of each corner, timing models and SDC,
which ``make compact-eco-views`` writes into ``build/compact_eco1/views``. The port budgets
are release 1.4's. The new flop ``restart_deferred`` is the spare flop
``spare_registers_0_14``, which keeps its instance name. It was a clock-tree sink and flop
652 of 696 on chain 6 in release 1.4 already, so the chain lengths and the clock tree are
release 1.4's, and the test program needs no new lengths. Release 1.5 uses 14 of the 140
spare gates and 1 of the 20 spare flops, all from the groups over the registers and the
error bank (the plan's release 1.5 section), and leaves 126 gates and 19 flops.

Its timing, power and supply figures are release 1.4's within the rounding of the run
records: setup +0.672 ns, hold +0.060 ns, 11.03 mW on the workload and a static drop of
0.23% (R27).

Release 1.6
-----------

Release 1.6 mends two faults of the slot writer's flags. It is commit ``835c59f``, signed off
by its release run R32. A stream whose frame ends with ``s_axis_tlast`` on sample 283 no longer
costs its carrier the next frame's burst, and a buffer write that comes after a burst's last
beat is formed no longer logs an ``OVERRUN`` record and raises ``irq`` for a burst that leaves
unflagged. From release 1.6 a burst whose last beat is formed stays whole, and every erasure
shows on the last beat's flag, in ``ERASED``, in ``ERASED_LAST`` and in one record, which one
write that erases the pending and the next burst at once (release 1.7) logs for both
(``doc/interface.rst``, Overrun window). ``ID`` and the low word of ``vendor_n_imp_id`` read
0x5752_0005. Firmware needs no change, and the decoder keeps reading the erased flag on each
burst's last beat.

The change is a metal-only ECO on release 1.5's routed layout. Every cell keeps its place
and size, so the chip keeps release 1.4's base layers; the masks to make again are Metal1
to Metal5 and Via1 to Via4 (``make compact-eco2-masks``). The abstract equals release 1.5's
line for line (``make compact-eco2-read-views``), so the chip's floorplan, pins and power
feed do not change.

The chip takes release 1.6's GDS, netlists, SPEF of each corner, timing models and SDC,
which ``make compact-eco2-views`` writes into ``build/compact_eco2/views``. The port budgets,
the chains and the clock tree are release 1.4's. Release 1.6 uses 23 of the 126 spare gates
that release 1.5 left and no spare flop, and leaves 103 gates and 19 flops.

Its worst setup path is the new one into the slot writer, at +0.546 ns against release
1.5's +0.672 ns; hold (+0.060 ns), power on the workload (11.03 mW) and the static drop
(0.23%) are release 1.5's within the rounding of the run records (R31).

Release 1.7
-----------

Release 1.7 mends the slot writer's overrun flag. It is commit ``492547b``, signed off by its
release run R35. A stream that has delivered its next frame and writes the frame after while
its carrier's burst is still pending, after back-pressure on ``m_axis``, now erases the
carrier's next burst as well, which release 1.6 let leave unflagged with the wrong frame's
data. The next burst leaves as a single erased beat with its count in ``ERASED``, its bit in
``ERASED_LAST`` and one ``OVERRUN`` record, which it shares with the pending burst when one
write erases both. ``ID`` and the low word of ``vendor_n_imp_id`` read 0x5752_0006. Firmware
needs no change.

The change is a metal-only ECO on release 1.6's routed layout: every cell keeps its place
and size, the masks to make again are Metal1 to Metal5 and Via1 to Via4 (``make
compact-eco3-masks``), and the abstract equals release 1.6's line for line (``make
compact-eco3-read-views``). The chip takes release 1.7's GDS, netlists, SPEF of each corner,
timing models and SDC, which ``make compact-eco3-views`` writes into
``build/compact_eco3/views``. The port budgets, the chains and the clock tree are release
1.4's. Release 1.7 uses 56 of the 103 spare gates and 6 of the 19 spare flops that release
1.6 left, and leaves 47 gates and 13 flops.

Its worst setup path is a new one, into carrier 4's flag for the next burst, at +0.207 ns
against release 1.6's +0.546 ns; hold (+0.060 ns), power on the workload (11.04 mW) and the
static drop (0.23%) are release 1.6's within the rounding of the run records (R34, R35).

Not checked
-----------

The sign-off's DRC does not check the density rules, and fill is left to the chip. The
inside of the kit's SRAMs is taken as their abstracts in DRC and LVS. The equivalence
proofs hold ``scan_en`` and ``test_mode`` low, and with two clocks they do not look for
glitches on clocks and resets or check the crossings, which the sign-off's crossing check
and the testbench cover instead. The sign-off's comparison of the netlist with the RTL
leaves some compare points in multipliers and ECC trees to random cycles (see the run
records). The peak supply current is an estimate from the clock gates' duty, and no dynamic
drop was analysed.
