R33 release 1.7, the ECO on release 1.6's spares
================================================

Release 1.7's ECO was built on the main build from release 1.6's routed database, which
``make`` had rebuilt on this machine bit for bit (``9_eco.def`` sha256
``c13790517bc5bc16...``, first 16 digits). The plan's release 1.7 section gives the logic
and the final map. Each map was routed with the ECO's edit, route and final stages (about
ten seconds each) and judged on the flow's timing after the final stage, and the kept map
also by the sign-off's slack check.

Maps tried
----------

=====  ==================================================  ========  =====================
map    change                                              nets      flow, worst setup
=====  ==================================================  ========  =====================
1      the RTL's first form: ``~held`` from a ``mux2``     163       -4.234 ns at global
       and ``nor2`` gates, the record's term on                      route, -5.158 ns
       ``wr_ev_valid``, gates at the free spare nearest
       their aims
2      two later forms of the RTL (below), gates placed    122       not routed: the decodes
       by the same greedy rule                                       again 1.7 mm away
3      one ``o21ai`` after ``burst_formed`` a carrier,     122       +0.120 ns
       ``delivered[sample_stream]`` from two released
       halves, every gate and flop placed by hand
4      ``buf_2`` beside four ``o21ai`` and one for the     129       +0.173 ns
       delivered write east
5      flops beside their next-state gates, ``buf_2`` on   131       +0.506 ns (release
       three branches of ``~burst_formed``                           1.6's path); +0.719 ns
                                                                     through the new cells
=====  ==================================================  ========  =====================

Map 1 had no free ``a21oi`` for its first synthesis (11 wanted, 5 free), so the cones were
written as spare cells. Its worst path ran from ``u_mf.sample_valid`` through the inverted
beat (``_052509_``, 1.22 ns), a decode ``nor2`` in ``spare_demapper_1`` 1.7 mm away (3.64
ns), and four more hops between ``spare_sequencer_1``, ``spare_engine_control_1`` and
``spare_registers_1`` to the flag's spare flop, which it reached at 14.93 ns. The spare
groups near the writer had few ``nand2``, ``nor2`` and inverters left, and the nearest free
cell of each type was the greedy map's only rule. For map 2 the RTL first read ``keep`` as
``kept | next`` (two ``nor2`` gates after ``burst_formed``), then took the write from
``pending`` instead of ``pending & ~burst_formed`` and made ``keep`` a ``mux2`` before an
``o21ai`` whose other input is ``~burst_formed``; the greedy placement still put the
decodes in the demapper's groups, so neither was routed. Map 3 took ``delivered[sample_stream]`` from the two
released halves of the writer's own mux (``_069292_`` and ``_061698_``, proved equal on the
twelve valid streams), the decodes of carriers 0 and 4 from released nets, and named the
spare of every gate and flop in ``flow/overrun_next_spares.txt``. Its worst path was the
``o21ai`` of carrier 4 in ``spare_sequencer_1``, which drove 600 um to the writer in 1.52
ns. In map 4 the worst path was carrier 4's next state in ``spare_engine_control_1``,
driving its flop 600 um west in ``spare_sequencer_0``, and the released path to
``wr_ev_valid`` read +0.284 ns, because the branch of ``~burst_formed[4]`` to
``spare_sequencer_1`` had slowed its ``nand2`` from 0.53 to 0.87 ns. Map 5 puts each flop
beside its next-state gates, where a spare flop with the flags' reset stands, and a
``buf_2`` beside three ``~burst_formed`` gates for their branches.

``signoff run signoff/weser_rx_compact_eco3.toml --only slack`` on map 5:

::

    PASS  slack        39 of 39 items passed, 142 s
    figures: period_ns=8.695 setup_slack_ns=0.20697 hold_slack_ns=0.059921

The sign-off's worst setup path at the slow corner is carrier 4's flag: from
``u_mf.sample_stream[1]`` through the released decode of carrier 4 (``_058112_``, which
drives 600 um to ``spare_sequencer_1``), the carrier's ``nand2`` and ``a21oi`` there, and its
next state in ``spare_engine_control_1`` to ``spare_sequencer_1_14``.

Stages of the kept map
----------------------

::

    compact_eco: 131 nets change their pins, 23 of them are left without loads
    compact_eco: 131 nets to route again
    compact_eco: global route, worst setup slack 0.435 ns, worst hold slack 0.036 ns
    compact_eco: 0 router violations, 0 antenna violations
    compact_eco: func mode, worst setup slack 0.506 ns, worst hold slack 0.049 ns
    compact_eco: shift mode, worst setup slack 1.008 ns, worst hold slack 0.046 ns

The 23 nets left without loads keep their drivers: the six ``~kept`` ``nand2`` outputs, the
two ``ID`` nets of releases 1.5 and 1.6 that the registers leave, and 15 tie nets whose every
load is now an input of a used spare. ``signoff run --only frozen,goals`` on the same layout
found 138 rerouted nets; a comparison of the two DEFs' nets (a one-off script, not kept)
gives 131 with changed pins and 7 with the same pins and another route: ``_007258_``,
``_014568_``, ``_021763_``, ``_025336_``, ``_025362_``, ``_028436_`` and
``u_regs.u_err_bank.u_record[0].buffer_q[0]``. The configuration's bound is 138.

The proofs of ``scripts/overrun_next_cones.py`` were seen to fail on wrong inputs, each in a
copy of the script with one constant changed: with the inverter of ``stream[2]`` named as
that of ``stream[1]`` it stops with ``overrun_next_cones: _047631_ Y is not ~stream[1]``,
and with the two halves of ``delivered[sample_stream]`` swapped it stops on a register
outside the net's support.

Checks on the routed ECO
------------------------

======================================  =========================================================
check                                   result
======================================  =========================================================
``make compact-eco3-equiv-final``       EQUIVALENT (exit 0), the patched RTL against
                                        ``9_eco.v``
``make compact-eco3-masks``             placed cells 113,866 before and after, 0 differ; 63
                                        cell layouts equal; Metal1 to Metal5 and Via1 to Via4
                                        changed, no other layer
``make compact-eco3-scan-sim``          8 chains shift 1,520 cycles, lengths as release 1.6
``make compact-eco3-x-check``           passed, ``ID`` reads 0x5752_0006
``make compact-eco3-clock-report``      0 limits missed, skew 0.209 ns slow, 0.153 ns fast
``make compact-eco3-check-floorplan``   64 passed, 0 failed
``make compact-eco3-read-views``        160 passed, 0 failed; the abstract equals release
                                        1.6's line for line
``make compact-eco3-loop-report``       not run here: it reads the sign-off's parasitics
                                        (R34)
======================================  =========================================================

The bench's new case was also run on release 1.6's RTL with release 1.7's testbench and case
files (``backpressure`` at ``FF_TAPS`` 2 in the simulator, outside ``make``): it fails at the
next drain's first beat, ``beat 16083 mismatch: expected tuser 800 tdata 0000 tlast 1, got
tuser 06e tdata e6c4 tlast 0``, ``BENCH FAIL``.

Picture
-------

.. image:: r33_layout.png
   :width: 640
   :alt: release 1.7's routed cells by unit with the 62 used spare cells in black

Drawn by ``make compact-eco3-picture``. The used spares stand in the groups over the
registers, the error records, the sequencer and the engine's control, between the slot
writer in the southwest and the engine.
