Design review
=============

The plan was checked against the requirements by working concrete cases through it. Each
finding below shows a failing case, the change made to the plan, and the test or run that
covers it. R1 to R9 come from the first review of the architecture, S1 to S5 from a
second reading of the plan, and F1 to F9 from a review of the frozen design (its
constraints, flow scripts, floorplan, power grid, equivalence setup, RTL clocking and run
records) after run R03, G1 to G3 from a review of release 1.0 after run R07, which
rebuilt it once more from a clean checkout, H1 and H2 from a review of release 1.1 after
run R10, I1 to I5 from the work on release 1.3 up to its closing run, and C1 and C2 from a
review of the plan of release 1.4, the compact derivative, and K1 to K4 with one checked
non-fault from a review of release 1.5's plan and of the sign-off of every level, L1
to L4 from the work on release 1.6, and L5 and L6 from the work on release 1.7. Run names refer to the testbench runs listed in
``tb/README.rst`` and to the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 28 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Products, tree, candidates, loop and update in five stages make the first use of
       the update from ``e(k)`` fall on symbol ``k + 5``, one more than allowed.
     - high
     - The ring is fixed at four stages, so D = 4 in RTL and model. Only stages ahead of
       the products or after the slicer may be split. Tap registers and update adders are
       placed with the loop.
     - Assertion in ``eq``; bit-exact runs ``workload`` and the ``FF_TAPS`` runs across a
       channel step; the loop report on every placement.
   * - R2
     - At ``FF_TAPS`` = 4 a window that starts on the second sample of a word needs three
       words, and the engine kept two.
     - high
     - The engine keeps the two previous words of each branch.
     - ``limits`` and the ``FF_TAPS`` 2, 3 and 4 runs at even and odd timing in both
       passes.
   * - R3
     - With toggle handshakes a reset of one domain makes the core repeat the last write
       or answer a later read with old data.
     - high
     - Four-phase level handshake, the other domain's reset as a synchronized level,
       ``pslverr`` while the core is in reset, no effect of a transfer cut by a reset.
     - ``reset_core``, ``reset_apb`` and the bridge's unit test; the crossing check.
   * - R4
     - Long output back-pressure lets the next frame overwrite words of a burst that has
       not left, with valid ECC and no flag.
     - high
     - A write into a pending burst erases it and is logged (``OVERRUN``). The tolerated
       back-pressure is stated.
     - ``backpressure`` with holds of 2,000 and 10,000 cycles and longer.
   * - R5
     - A reset in mid-frame or a missing ``s_axis_tlast`` starts a drain with words out
       of place, and after power-up the memories hold random data.
     - high
     - Per-stream counts that never leave their region, samples dropped until the first
       ``s_axis_tlast`` after a reset, erasure of a carrier without exactly 510 samples,
       drain time-outs, taps marked invalid at reset.
     - ``framing`` (508, 512, missing ``s_axis_tlast``, first frame after reset with
       random memories) and ``reset_core``.
   * - R6
     - With the burst at air-slot symbols 17 to 247 and +4 timing, the last symbols and
       their window need samples after the end of the slot.
     - medium
     - The frame starts 4 symbols after the air slot, leaving 11 symbols after the burst.
     - ``limits``: +4 symbols timing across two frames with different tail data.
   * - R7
     - The correlator read through the engine's read path while the engine's clock gate
       was off.
     - medium
     - The read path has its own clock gate, enabled for the correlator and the drain.
     - Every bench run on RTL and netlist with the cell's real gating behaviour.
   * - R8
     - The drain budget left out the state-memory traffic.
     - medium
     - The specification counts every cycle of load, passes and write-back.
     - ``workload`` prints the drain figure, held against the specification's count.
   * - R9
     - Two nested clock gates on a 3.3 mm path could bring the insertion delay to its
       2.7 ns limit (not shown to fail).
     - medium
     - Clock gates are one level deep.
     - The insertion delay and skew script: 2.05 ns and 0.19 ns at the slow corner on
       the first routed layout (runs R02).
   * - S1
     - Stored taps fit the previous burst's carrier phase. A burst 180 degrees away
       starts training with inverted outputs, and no step size recovers every phase
       within the midamble.
     - high
     - The correlator measures each branch's carrier phase at the chosen timing, and the
       derotation is preset from it, so stored taps stay phase-free.
     - ``workload`` with carrier phases that jump by 180 degrees between frames, checked
       bit exact and by bit error rate.
   * - S2
     - One stream that stops at frame symbol 100 kept the correlator from running for
       every carrier, so healthy carriers used old timing without being erased.
     - high
     - The correlator starts each carrier when its own two streams have written the
       midamble window. A burst without a correlator result from its frame is erased
       (``NO_TIMING``).
     - ``framing``: one silent stream, only its carrier erased.
   * - S3
     - Each reset cleared handshake flops of the other, running domain asynchronously,
       which could corrupt a register write or a ``pready`` in flight.
     - high
     - Each domain's handshake flops are cleared asynchronously only by their own reset.
       The other reset arrives synchronized and clears them synchronously. The core acts
       only after it has seen the request low.
     - ``reset_core``, ``reset_apb``, the bridge's unit test and the crossing check.
   * - S4
     - No single drain time-out fits both an early ``s_axis_tlast`` (the rest follow
       9,317 cycles later) and a missing one (the next frame writes 6,389 cycles later).
     - medium
     - The short time-out runs from the eighth ``s_axis_tlast``, a long one from the
       first, and a late ``s_axis_tlast`` closes the old frame without counting for the
       next. Writes start at sample 17, about 54,000 cycles into a frame.
     - ``framing``: early, late and missing ``s_axis_tlast``, only the faulty carrier
       erased in that frame (a missing one also costs the carrier the next frame, as the
       integration notes give).
   * - S5
     - After a long back-pressure the old drain overwrote the next frame's timing and
       frequency with its own write-back.
     - medium
     - A carrier whose correlation falls due during a drain is skipped and its burst
       erased (``NO_TIMING``). Only the correlator writes timing and frequency.
     - ``backpressure`` with a hold long enough that the next frame's correlation is due
       during the drain.
   * - F1
     - The matched filter, slot writer, slot-port tags, sequencer control, registers,
       error-record bank and APB bridge ran on the free clock with enable multiplexers,
       2,112 flops in all, against clock gating throughout.
     - high
     - 37 more ``clk_gate`` instances, one level deep with ``scan_en`` as test enable,
       each over a group that loads together. 197 flops stay on the free clocks, each
       group with its reason in the plan.
     - The clock report's table of flops by gating domain; every bench and unit run;
       workload power, insertion delay and skew before and after (R05).
   * - F2
     - A dropped beat of carrier 6 or 7 indexed 12-entry stream and 6-entry carrier
       arrays past their end, which gives X in simulation and any value in gates, so the
       own equivalence job needed ``dont_care`` for every X of the RTL.
     - high
     - Every such read is guarded or reads a padded copy, with an assertion beside it.
       The ``dont_care`` rule is removed from the job.
     - The equivalence of the synthesized and placed netlists without the rule (CI);
       the assertions in every bench run.
   * - F3
     - Synthesis kept 33 registers that were constant or equal to another only because
       of the keep policy, among them six constant bits of the sequencer's event code.
     - medium
     - Constant and duplicated bits are removed from the RTL. The nine slot-port reader
       tags that equal their pair's stay on purpose, with a comment.
     - Synthesis with and without the policy (R05).
   * - F4
     - The core straps were the kit flow's defaults, 2.2 um every 75.6 um, not derived
       from the block's current, drop, current limits or routing cost.
     - medium
     - The plan derives them. Drop and current allow wide spacing, so two straps of each
       net over every macro set the pitch at 292.2 um in VSS-VDD pairs. Via stacks fall
       from 8,123 to 2,020.
     - The grid script's count of straps over each macro; the sign-off's grid, IR and
       routing checks (R05).
   * - F5
     - The IR analysis fed VDD and VSS at the same points every 100 um, which no chip
       TopMetal2 grid can provide.
     - medium
     - The feed points are the crossings of horizontal TopMetal2 straps, 15 um wide,
       VDD and VSS alternating every 50 um, which the integration notes require of
       the chip.
     - The sign-off's IR check (R05).
   * - F6
     - The loop report gave the LMS ring +0.520 ns where the sign-off's worst setup slack
       on the same path was +0.757 ns.
     - medium
     - The report read the kit's newer cell Liberty, whose pin capacitance ranges cost
       0.33 ns, and the router's own extraction. It now reads the Liberty and parasitics
       of the sign-off's slow corner and prints what it used.
     - The loop report after the sign-off run agrees with its path to 1 ps on the R03
       layout; R05.
   * - F7
     - The sign-off's RTL comparison left 802 compare points to random cycles, of which
       24 were the correlator's product bits.
     - medium
     - The correlator's multiplier is written as a carry-save array that synthesis
       keeps, and its product bits are proved. The other points lie in other units'
       multipliers and ECC trees and stay on random cycles (open).
     - The sign-off's RTL check (R05).
   * - F8
     - The run records named no path after routing.
     - low
     - The closing run's record lists the five worst setup and hold paths of each mode.
     - R05.
   * - F9
     - The README's layout picture showed wiring over everything.
     - low
     - The picture hides the wiring, colours the cells by unit and names the macros by
       role.
     - ``make final-picture`` on the R05 layout.
   * - G1
     - A rebuild of release 1.0 left 740 of 16,915 compare points of the sign-off's RTL
       check to random cycles, where R05 and R07 left 744, while the README gave 744 as a
       repeated figure.
     - low
     - The count depends on which points the check's solver settles in its time, so the
       README gives the range seen and names the run of each figure.
     - README; the RTL checks of R05, R07 and R08.
   * - G2
     - The README named the points that the RTL check leaves to random cycles but not
       what the project's own equivalence jobs prove.
     - low
     - The README states each proof, which netlist it compares with which, its
       assumptions, and what no proof covers.
     - ``make equiv`` and ``make equiv-synth`` (CI); the sign-off's equiv and rtl checks.
   * - G3
     - The worst functional setup path, ``m_axis_tready`` into the demapper's skid-buffer
       entries, ten cells deep with a select net of six loads (177 fF), leaves +0.667 ns
       and is the first limit for a faster speed grade, which the plan did not say.
     - low
     - Recorded in the plan's timing budgets with the figure. Release 1.0 is not changed
       for it.
     - The path list of R05.
   * - H1
     - The patched design's unit tests were not run, and the testbench checks a read of
       ``ERASED_LAST`` in its update cycle only as a whole old or new word at the APB port,
       while the interface says that the read returns the value before the update.
     - medium
     - ``make eco-unit`` runs the err_bank testbench (which holds ``regs``) in the patched
       copy with vectors made there, and a new testbench reads ``ERASED_LAST`` in the cycle
       of each of 30 updates and expects the earlier value, then the new one a cycle later.
       Seven deliberately wrong copies of the patched ``regs`` each failed it.
     - ``make eco-unit`` (CI). The update cycle is taken from the RTL's pipeline, since the
       interface names it only by the handshake.
   * - H2
     - Release 1.1's bounds ``cells_added`` and ``cells_removed`` were written during its
       development rounds, not derived before its first run.
     - low
     - Left as they are, as R08 states. Release 1.2 adds no goal of its own; the plan's
       release 1.2 section derives its budgets and margins before the runs that use them.
     - The plan's release 1.1 and 1.2 sections; R08.
   * - I1
     - The first mapping of release 1.3 gave the net of ``tlast_seen`` (driven by
       ``rebuffer3595``) a ninth load, above the kit's fanout limit of 8, and the
       sign-off's electrical check failed it.
     - high
     - The mapping takes a released net only where its driver has room under the limit; a
       full net's complement serves through the restricted synthesis, and a new pin that
       still meets a full net takes another net of the same value. The bound on rerouted
       nets was derived again from the new mapping (65).
     - The sign-off's electrical check (R15, first and second try; the closing run).
   * - I2
     - A drain that ends in the cycle in which the next frame's last ``s_axis_tlast`` is
       accepted loses its figure: ``DRAIN_MAX`` restarts its count at that handshake, as it
       has since release 1.0, so a 2,001-cycle drain of that kind does not set ``STATUS``
       bit 2, while the interface's definition of the drain says it should.
     - medium
     - Not changed: the bit follows ``DRAIN_MAX``, and changing ``DRAIN_MAX``'s counting
       would take more than release 1.1's spares hold and change release 1.0's register.
       The interface and the integration notes state the behaviour; it stays a listed miss
       in releases 1.0 to 1.4. Release 1.5 mends it on release 1.4's spares by deferring
       the restart to the drain's end (K1, K3), pending its sign-off.
     - ``make eco2-unit``: the drain-window unit test counts the failing checks of that
       case apart (634) and prints them as the listed miss (CI). Release 1.5: ``make
       compact-eco-unit``, where those 634 checks pass as ordinary ones (365,352 passed, 0
       failed, R25).
   * - I3
     - Release 1.1's err_bank unit testbench left the new inputs of ``regs`` unconnected,
       and no unit test covered a drain that starts in the cycle in which the previous one
       ends (both open after release 1.2).
     - medium
     - In release 1.3's patched copy the err_bank testbench drives ``carrier_done`` and
       ``carrier_erased`` and models ``ERASED_LAST``; a new unit test of ``regs``
       (``tests/unit/drain_window/``) covers the drain window, the back-to-back drain
       and the accesses at the setting edge. Eleven deliberately wrong copies of the
       patched registers, with the two assertions taken out, each failed it.
     - ``make eco2-unit`` and ``make eco2-unit-wrong`` (CI). Release 1.1's own copy is
       unchanged.
   * - I4
     - The nearest ``clk`` leaves of the register block already drive eight sinks, so the
       flop ``drain_long`` takes its clock from a leaf 326 um away, whose arrival differs
       from that of the flops that feed it.
     - low
     - Kept, since no closer leaf has room and a new buffer would be a new cell. The new
       paths are reported in both modes after the ECO's route.
     - The ECO's path reports (hold +0.23 ns, setup +1.83 ns or more on the new paths);
       the sign-off's slack check (R15, closing run).
   * - I5
     - A comparator on ``DRAIN_MAX`` alone would have set the bit without new flops, but
       takes 33 spare gates and seven or eight levels into ``irq``, whose inside budget
       is 4.134 ns with 1.844 ns used.
     - low
     - Two flops follow ``drain_count > 2000`` and ``DRAIN_MAX > 2000``; 23 gates, and
       ``irq`` gains one OR behind a flop. Two assertions hold the flops to their
       definitions in every run.
     - The assertions in ``regs`` (every bench and unit run); the plan's release 1.3
       section.
   * - C1
     - In the compact outline (core about 2,031 x 1,244 um) the middle column between the
       slot-buffer columns is 382 um wide between the 40 um halos, 0.450 mm2 above the
       state memory, and the engine's cells (0.334 mm2 by connectivity, 0.39 mm2 in the
       plan's estimate) would fill 74 to 84% of it before repair and the clock tree.
     - high
     - The plan gives the engine the middle column and the west 375 um of the gap between
       pairs 1 and 2 (0.547 mm2, 61%), with the demapper and skid buffer in the gap's east
       part by the east pins, each region's area derived net of halos; the placement
       density is set for it (0.72); the loop report holds the loops' slack, their spans
       and each slot buffer's capture distance to the ring as checks, within release 1.0's
       spans at placement.
     - The first placements and global route of R19, with the congestion map and the worst
       paths: a region that held the engine's cells there drew the ring's paths to its
       edges (-3.9 and -8.7 ns), and the density alone met timing with the engine in the
       planned regions (+0.09 ns); ``make compact-loop-placed`` (CI) and ``make
       compact-loop-report`` (sign-off), seen failing on a placement at a 300 um limit.
   * - C2
     - Release 1.1's spare set ties every input low, ``RESET_B`` included, so a spare flop
       put on a chain is held cleared and shifts a constant 0.
     - medium
     - Each spare flop takes the core reset of the nearest register of its group, ``clk``
       and ``scan_en``, and only ``D`` is tied low.
     - The scan shift run through every chain of release 1.4 (``make compact-scan-sim``),
       which failed on chain 6 when one spare flop's reset was tied low in a copy of the
       routed netlist (R19).
   * - K1
     - The first fix deferred the restart only when the next frame's last ``s_axis_tlast``
       and the last beat of the running drain were accepted in the same cycle. With the last
       beat one cycle or more later, under ``m_axis_tready`` back-pressure, ``tlast_seen``
       still restarted the count, so ``DRAIN_MAX`` kept its older figure and ``STATUS`` bit 2
       stayed clear for a drain of at least 6,120 cycles.
     - high
     - The restart is deferred whenever ``tlast_seen`` meets a running drain, up to and
       including the cycle of its last beat; the count restarts at 1 after ``frame_end``. The
       interface states that the next drain's figure is then k cycles short for a last beat k
       cycles after the handshake.
     - The drain-window unit test of release 1.5 with the last beat 0, 1 and 2 cycles after
       the next frame's last ``s_axis_tlast`` and a long overtake, each with the next drain's
       figure (``make compact-eco-unit``), its wrong copies (``make compact-eco-unit-wrong``)
       and the bench (``make compact-eco-bench``). In R25 the unit test passed (365,352
       checks), its 18 wrong copies were all caught, and the bench passed with 70
       ``s_axis_tlast`` handshakes meeting a running drain in its ``regs`` case. The same
       unit test on release 1.3's logic with ``ID`` 4 failed 8,027 checks, among them every
       overtake phase.
   * - K2
     - A whole sign-off run takes about two hours and up to 16.5 GiB with four DRC decks of
       about 2.5 GiB beside a main process of 5 to 6.5 GiB. Six levels at once would need
       about 99 GiB of the machine's 47 GiB. Three at once fit the memory only with three
       cores each, the setting under which the rtl check failed in R21, and two at once take
       three waves, about six hours.
     - high
     - ``make signoff`` takes the levels in families: release 1.0 with its ECOs
       (``weser_rx``, ``weser_rx_eco1``, ``weser_rx_eco2``), the compact derivative with its
       ECO (``weser_rx_compact``, ``weser_rx_compact_eco1``) and the grade
       (``weser_rx_130``). Each family is a call from a clean checkout that builds every
       database its levels read and ends within about five hours.
     - The sign-off families in the Makefile (``make signoff FAMILY=base``, ``compact``,
       ``grade``); the plan's section on the sign-off of every level. One call of each family
       from a clean checkout, with its memory and time: the grade in R24 (47 minutes, peak
       15.3 GiB) and the base family in R26 (93 minutes, 14.6 to 15.5 GiB a run), each with
       SIGNOFF PASS at every level and every own check, and the compact family in R28 (50
       minutes, 14.3 and 13.5 GiB) likewise.
   * - K3
     - The first spare estimate (one flop and about six gates) left out the ``ID`` change,
       which alters three bits of the read data, and a new restart net that would reach all
       32 bits of ``drain_count`` with a gate on each and buffers under the kit's fanout limit
       of 8: it was short by ten gates or more. Taking the last beat's acceptance
       combinationally would also put ``m_axis_tready``, with 3.63 ns inside the block, in
       front of the counter's restart.
     - medium
     - The deferred restart joins the root of the existing restart net (``count_restart``),
       so only bit 0 of the count takes an extra gate, since the restart at the drain's end
       loads 1. Whether a drain runs comes from registers (``drain_running``, from the
       sequencer's state and its registered last beat), so ``m_axis_tready`` does not reach
       the new logic. The mapping before the first run counts the ``ID`` gates and the fanout
       of every touched net.
     - The logic and the mapping table of the plan's release 1.5 section (``make
       compact-eco-map``), the proofs ``make compact-eco-equiv-synth`` and ``make
       compact-eco-equiv-final``, the sign-off's electrical check and the worst paths through
       the new gates in release 1.5's run record (R25): both proofs EQUIVALENT, the
       electrical check 19 of 19, the worst new setup path +1.017 ns from
       ``s_axis_tuser[2]``, and no ``m_axis_tready`` in the fan-in of the new flop or the
       counter in the routed netlist.
   * - K4
     - The register of the deferred restart lies on a spare flop named at release 1.4's
       placement, so the sign-off's rtl check cannot pair it by name and relies on its
       search, which failed under load in R18, R20 and R21.
     - medium
     - The rtl check's report for release 1.5 shows which registers stay unpaired. The used
       spare instance is renamed only if the frozen comparison still shows no cell added,
       removed or moved, and otherwise the register is listed.
     - Release 1.5's whole run R27: every register of both sides paired, 4,913 of 4,913
       clocks and resets proved, and ``restart_deferred`` on ``spare_registers_0_14``
       paired by the check's search and proved, not left to random cycles. The instance
       keeps its spare name, since a rename would count as a cell removed and one added.
   * - K, checked
     - Not a fault. ``drain_long`` was read as lagging the count by a cycle at drains of
       2,000 and 2,001 cycles. It is loaded from the count reaching 2,000 one cycle ahead,
       so at the drain's end ``drain_long`` and ``DRAIN_MAX`` take the same figure.
     - none
     - None needed. The ECO must keep ``drain_long == (drain_count > 2000)`` true in every
       cycle, which is why ``drain_long`` clears with the deferred restart
       (``count_restart``) and not with ``tlast_seen``.
     - The assertion ``drain_long_follows_count`` in the patched ``regs`` (every bench and
       unit run); the drain-window unit test (``make compact-eco-unit``) and the bench
       (``make compact-eco-bench``) at 2,000 and 2,001 cycles, with and without an
       overtake: passed in R25, with the assertion held in every run.
   * - L1
     - A frame whose ``s_axis_tlast`` falls on sample 283, the beat that writes word 137,
       cost its carrier the next frame's burst. The write stage set the stream's mark one
       cycle after the beat, while the beat's tlast cleared it in its own cycle, so the mark
       outlived the frame, the next write of word 137 made no rising edge of
       ``window_ready``, the correlator never ran, and the burst was erased with
       ``NO_TIMING``.
     - high
     - A beat that carries ``s_axis_tlast`` writes ``pend_window`` as 0 (release 1.6). The
       plan states the mark's set and clear and the case of one beat doing both.
     - ``mark_pair``, ``mark_late`` and ``mark_apart`` in the bench's ``framing`` run fail
       on release 1.5's RTL (``STATUS`` read 0x003f3f00 against 0x003e0000, or carrier 0's
       single erased beat 0x800 with the reads left out) and pass on release 1.6's at
       ``FF_TAPS`` 2, 3 and 4; the slot writer's unit test fails 3,631 checks on release
       1.5's slot writer (``make compact-eco2-unit-wrong``) and passes on release 1.6's.
   * - L2
     - A buffer write after a burst's last beat was formed and before the cycle after its
       handshake was logged as ``OVERRUN`` with ``irq``, while the burst left with erased 0,
       uncounted in ``ERASED`` and with its ``ERASED_LAST`` bit 0: the writer kept the
       carrier pending until ``burst_done``, and the engine fixes the flag when it forms the
       beat.
     - high
     - The writer's pending window and kept flag end at ``burst_formed``, the cycle in which
       the engine hands the last beat to the demapper; a later write by a delivered stream
       erases the next burst. The plan's overrun paragraph and the interface's overrun
       window state it.
     - ``held``, ``free 1`` and ``free 2`` in the bench's ``backpressure`` run fail on
       release 1.5's RTL (``irq`` high, a record where none is expected) and pass on
       release 1.6's; ``held early``, ``free 0`` and ``free 3`` check the window's edges;
       the slot writer's unit test checks writes a cycle before, at and after
       ``burst_formed`` and a delivered stream's write in between. Release 1.6's one flag a
       carrier could not mark two bursts at once (L5).
   * - L3
     - The mapping of release 1.5 compares netlists on random words, which almost never
       reach a last beat, so it took ``burst_formed`` for a constant and built 93 gates,
       more than the free ``nand2`` spares.
     - medium
     - ``scripts/writer_flags_cones.py`` finds ``beat_last``, ``y_valid`` and each
       ``~burst_done`` net by its truth table over the registers that it reads and moves
       only the loads whose cones end at the writer's flags.
     - ``make compact-eco2-map`` (23 gates) and the proof of the patched RTL against the
       routed netlist (``make compact-eco2-equiv-final``): EQUIVALENT in R30.
   * - L4
     - ``beat_last`` comes from the engine 1.2 mm east of the writer. Gates placed by their
       loads left its ``o21ai_1`` to drive the distance, and the first routed ECO missed
       setup by 2.7 ns in the flow's timing. A run before that joined the new nets to release
       1.5's nets of the same names (-7.9 ns). With four repeaters the flow read +0.223 ns,
       but the first whole sign-off failed its slack check alone at -0.127 ns, because the
       released ``o21ai_1`` also drives a wire 315 um east.
     - high
     - Four ``buf_2`` repeaters on ``beat_last``, started by a copy of its gate placed beside
       it, the late input in the last gate before each load, gates placed at the mean of all
       their pins, and new net names that no released net has (the map step stops
       otherwise). Each map is judged with ``signoff run --only slack`` before a whole run.
     - R30: the sign-off's setup slack +0.546 ns at the slow corner on the new path to
       ``wr_ev_valid``, the design's worst, and hold +0.060 ns; the name check stops the map
       with release 1.5's names (``compact_eco_net_13`` and others).
   * - L5
     - Release 1.6 keeps one ``overrun_erase`` bit a carrier. A write by a stream that has
       delivered its next frame while the carrier's burst is pending set only that bit, which
       the pending burst's last beat consumed, so the next burst left unflagged with the
       frame after's data, with no count, no ``ERASED_LAST`` bit and no record. Samples 17
       to 283 of the frame after, written during one held drain, were enough.
     - high
     - ``overrun_next`` a carrier, set by such a write and handed to ``overrun_erase`` when
       the pending burst's last beat is formed; such a write logs one ``OVERRUN`` event, for
       both bursts when it erases the pending burst too (release 1.7). The plan's release 1.7
       logic and the interface's overrun window state it.
     - The next-burst case in the bench's ``backpressure`` run fails on release 1.6's RTL at
       the next drain's first beat (``m_axis_tuser`` 0x06E where 0x800 is expected) and
       passes on release 1.7's at ``FF_TAPS`` 2 and 4 (R34 at 2, 3 and 4); the slot writer's
       unit test fails 4,878 of its checks on release 1.6's slot writer (``make
       compact-eco3-unit-wrong``) and passes 785,089 on release 1.7's; the model's tests
       state both erasures and the single event.
   * - L6
     - The spare groups near the writer have few ``nand2``, ``nor2`` and inverters left after
       releases 1.5 and 1.6. The first automatic map of release 1.7 took the carrier
       decodes to the demapper's groups 1.7 mm away, and the flow read -5.2 ns; with the
       gates before the writer placed by hand, the branches of ``~burst_formed`` to other
       groups still cost the released path to ``wr_ev_valid`` 0.35 ns.
     - high
     - The write condition from registers alone, ``burst_formed`` in the last gate before
       the loads only, a hand placement of every gate and flop
       (``flow/overrun_next_spares.txt``), ``a21oi`` and ``mux2`` cells in the place of
       missing ``nor2`` cells, and ``buf_2`` repeaters on the long branches.
     - R33: the flow's worst setup slack +0.506 ns (release 1.6's path) and +0.719 ns
       through the new cells; the sign-off's slack check +0.207 ns setup, +0.060 ns hold; the same in R34 and R35.
