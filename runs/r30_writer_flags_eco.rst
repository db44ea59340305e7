R30 release 1.6, the ECO on release 1.5's spares
================================================

Release 1.6's ECO was built on the main build from release 1.5's routed database, which
``make`` had rebuilt on this machine bit for bit (``9_eco.def`` sha256
``5eba9665f3d5a66c...``, first 16 digits). The plan's release 1.6 section gives the logic
and the final map. Five maps were routed before the one that is kept. Each was judged on the
flow's timing through the used spares after the final stage, and the last two also by the
sign-off's slack check.

Maps tried
----------

=====  =================================================  ==========  =====================
map    change                                             nets        new paths, setup
=====  =================================================  ==========  =====================
1      release 1.5's random-word mapping                  stopped     93 gates, no free
                                                                      ``nand2`` left
2      nets by truth table, gates by their loads, new     43          -7.946 ns
       nets named as release 1.5's
3      the same with new net names of their own           43          -2.731 ns
4      three repeaters, gates at the mean of their pins   46          -1.536 ns
5      four repeaters, ``beat_last`` in the last gate     51          +0.223 ns; sign-off
       before each load                                               -0.127 ns
6      a copy of ``beat_last``'s gate and the first       56          +0.853 ns; sign-off
       repeater beside the released gate                              +0.546 ns
=====  =================================================  ==========  =====================

Map 2 named its new nets ``compact_eco_net_N`` like release 1.5's, and the edit joined them
to release 1.5's nets of those names, so the ``ID`` gates of release 1.5 drove the writer's
new logic; the timing report showed paths from ``u_apb.addr_q[7]`` through
``spare_error_records_0_5`` to ``wr_ev_valid``. The map step now stops on such a name
(``new nets would take released names: ['compact_eco_net_13', ...]`` with the old prefix)
and release 1.6 names its nets ``writer_flags_net_N``. Map 3's worst path ran from
``backward_q`` through ``beat_last`` (``_061557_``, an ``o21ai_1`` at x = 1,602 um), which
drove 2.2 ns into a ``nand2`` 700 um away, and on through a six-gate decode to
``wr_ev_valid``. Map 4 put three ``buf_2`` repeaters on ``beat_last`` and left the decode to
synthesis, which again put ``beat_last`` first in a chain of six gates. Map 5 meets
``beat_last`` with the early decode of ``y_valid`` and the carrier in one ``nand2`` before
each load and holds the chain's end gates by their released pins. Its whole sign-off run
failed on the slack check alone: ``fail setup/func/slow_1p08V_125C: -0.12673 ns ...
u_eq.u_sequencer.backward_q$_DFFE_PP0P_/Q to u_slot_wr.wr_ev_valid$_DFF_PP0_/D; 1 of 10422
endpoints miss``, and the run was stopped there. The released ``o21ai_1`` of ``beat_last``
drove 61.8 fF in the sign-off's extraction (its wire 315 um east to ``_061558_`` and the
first repeater) and took 0.85 ns, and the formed gate in ``spare_registers_1`` 0.60 ns. Map 6
copies that gate on its three inputs into ``spare_demapper_0_11``, 8 um from the first
repeater, which stands in the same group. ``signoff run --only slack`` on it:

::

    PASS  slack        39 of 39 items passed, 262 s
    figures: period_ns=8.695 setup_slack_ns=0.54643 hold_slack_ns=0.059921

Stages of the kept map
----------------------

::

    compact_eco: 56 nets change their pins, 3 of them are left without loads
    compact_eco: 56 nets to route again
    compact_eco: global route, worst setup slack 0.435 ns, worst hold slack 0.027 ns
    compact_eco: 0 router violations, 0 antenna violations
    compact_eco: func mode, worst setup slack 0.506 ns, worst hold slack 0.049 ns
    compact_eco: shift mode, worst setup slack 1.025 ns, worst hold slack 0.046 ns

The three nets left without loads keep their drivers: the output of release 1.5's gate that
drove ``rdata_q[0]`` (``compact_eco_net_15``), and the ties ``spare_error_records_1_tie7_net``
and ``spare_sequencer_0_tie7_net``, whose every load is now an input of a used spare.

Checks on the routed ECO
------------------------

======================================  =========================================================
check                                   result
======================================  =========================================================
``make compact-eco2-equiv-final``       EQUIVALENT (exit 0), the patched RTL against
                                        ``9_eco.v``
``make compact-eco2-masks``             placed cells 113,866 before and after, 0 differ; 63
                                        cell layouts equal; Metal1 to Metal5 and Via1 to Via4
                                        changed, no other layer
``make compact-eco2-scan-sim``          8 chains shift 1,520 cycles, lengths as release 1.5
``make compact-eco2-x-check``           passed, ``ID`` reads 0x5752_0005
``make compact-eco2-clock-report``      0 limits missed, skew 0.210 ns slow, 0.153 ns fast
``make compact-eco2-check-floorplan``   64 passed, 0 failed
``make compact-eco2-read-views``        160 passed, 0 failed; the abstract equals release
                                        1.5's line for line (2,723 lines)
======================================  =========================================================

New paths. In the sign-off's timing the worst new setup path at the slow corner starts at
``u_eq.u_sequencer.backward_q`` and runs through the copy of ``beat_last``'s gate
(``spare_demapper_0_11`` at 5.67 ns), the repeaters ``spare_demapper_0_3``,
``spare_engine_control_1_2``, ``spare_engine_control_0_3`` and ``spare_error_records_1_2``
(0.32 to 0.46 ns each), g14 (``spare_registers_1_4``, 0.58 ns) and the writer's gates to
``wr_ev_valid``, which it reaches at 9.560 ns (+0.546 ns), the design's worst setup path.
The flow's own timing reads +0.853 ns on the same path. No new hold path is below the
design's worst. The new logic reads ``y_valid`` (``ready_q`` and
``write_stall_q``), the sequencer's ``beat_last`` and ``carrier_q``, ``sample_last``,
``beat_write`` and release 1.4's ``ID`` net, so no port reaches it combinationally.

Picture
-------

.. image:: r30_layout.png
   :width: 640
   :alt: release 1.6's routed cells by unit with the 23 used spare cells in black

Drawn by ``make compact-eco2-picture``. The used spares lie along the way from the engine's
east side to the slot writer in the southwest.
