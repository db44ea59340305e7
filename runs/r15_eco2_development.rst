R15 development of release 1.3, the drain-window ECO on release 1.1's spares
=============================================================================

Release 1.3 rewires release 1.1's spare cells to carry ``STATUS`` bit 2 and its ``irq`` term
(the plan's release 1.3 section). R15 holds two tries of the mapping, each built by ``make
eco2-gds`` from release 1.1's routed database, which ``make`` rebuilds bit for bit, and
judged with parts of the sign-off (``signoff run signoff/weser_rx_eco2.toml --only ...``).
No try was recorded. The closing run of release 1.3 is R16.

First try: the mapping of commit ``8d90ef7``
--------------------------------------------

The cones of the two new flops and the three changed pins were synthesized in the spare
set's types and placed on the nearest free spares: 20 gates (2 ``a21oi_1``, 5 ``inv_1``, 6
``nand2_1``, 7 ``nor2_1``) and 2 ``sdfrbpq_1``, with two mapped inverters replaced by released
nets of the inverted value. The edit changed the pins of 60 nets, 2 of which were left
without loads, and the bound ``nets_rerouted`` stood at 60. The router left 0 violations and
0 antenna faults, and the flow read setup +0.548 ns and hold +0.023 ns in functional mode
(both on released paths).

The first try ran in the previous working session with ``--only logic,timing,layout``, and
its folder was lost with that machine. Its electrical failure was shown again for this record
on a clean clone of ``8d90ef7``, built on the same release 1.0 and 1.1 databases, with
``--only electrical,slack,frozen,goals``::

    FAIL  electrical   13 of 19 items passed, 410 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer3595/Y 9 (at most 8)
            fail fanout/func/typ_1p20V_25C: 1 pins over; worst rebuffer3595/Y 9 (at most 8)
            fail fanout/func/fast_1p32V_m40C: 1 pins over; worst rebuffer3595/Y 9 (at most 8)
            fail fanout/shift/slow_1p08V_125C: 1 pins over; worst rebuffer3595/Y 9 (at most 8)
            (and the same at the other two corners of shift mode)
    PASS  slack        39 of 39 items passed, 411 s
    figures: period_ns=8.695 setup_slack_ns=0.66073 hold_slack_ns=0.063072

``goals`` found 0 cells added, removed, moved and resized and 60 nets rerouted, and failed
only on figures that the partial run had not measured. ``rebuffer3595`` drives
``tlast_seen``, which the mapping had taken as a released net for the ``drain_long`` cone
without counting its loads (design review I1). The working session's notes of the lost run
give frozen 11 of 11 and a power of 10.952 mW on the workload, with every other check of
those groups passing.

Second try: the mapping of commit ``888ad5d``
---------------------------------------------

The mapping now takes a released net only where its driver has room under the fanout limit
of 8, lets a full net's complement serve through the restricted synthesis, and moves a new
pin that still meets a full net to another net of its value. It uses 23 gates (the table in
the plan) and the two flops, and changes the pins of 65 nets: 23 new gate outputs, 2 new flop
outputs, 24 released nets that gain or lose a pin, 14 tie nets of the used spares and 2
clock leaves. The bound was derived again from it (65) before the try. The router left 0
violations and 0 antenna faults, with no diode and no change of fill. The flow's own timing
after the ECO's route (slow corner for setup, fast for hold)::

    eco2: func mode, worst setup slack 0.548 ns, worst hold slack 0.022 ns
    eco2: shift mode, worst setup slack 1.351 ns, worst hold slack 0.030 ns

Both worst paths are released ones. The worst paths through the used spares, from
``build/eco2/reports/eco2_new_paths_*.rpt``:

=======================================================  ======  ==========  ===========
path                                                     check   func (ns)   shift (ns)
=======================================================  ======  ==========  ===========
``drain_missed`` (``spare_registers_1_14``) to ``irq``   setup   +1.828      +32.205
``s_axis_tvalid`` to ``drain_long``                      setup   +2.815      +33.156
``u_apb.addr_q[6]`` to ``u_regs.rdata_q[2]``             setup   +3.780      +3.780
``u_apb.addr_q[6]`` to ``u_regs.rdata_q[0]``             setup   +4.162      +4.161
``drain_long`` to ``u_regs.drain_erased[2]`` (scan in)   hold    +0.230      +0.230
``s_axis_tlast`` to ``drain_long``                       hold    +0.268      +0.276
``drain_missed`` to ``u_regs.erased_last[10]`` (scan)    hold    +0.283      +0.283
``drain_long`` to ``drain_missed``                       hold    +0.306      +0.306
=======================================================  ======  ==========  ===========

``signoff run signoff/weser_rx_eco2.toml --only logic,timing,layout -j 4`` on this layout
(commit ``112cbdb`` with the same mapping) passed 19 of the 21 checks that it ran, among them
structure, crossings, antenna, grid, parasitics, corners, placement, macros, constrained,
exceptions, clocks and sdc, which are left out below::

    PASS  size         2 of 2 items passed, 12 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  frozen       11 of 11 items passed, 250 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  electrical   19 of 19 items passed, 666 s
    PASS  slack        39 of 39 items passed, 669 s
    PASS  routing      6 of 6 items passed, 768 s
    ERROR power        0 of 1 items passed, 768 s
            error run: the workload test=workload,cases=bench fails on the final netlist: BENCH FAIL,
            after: [1746000 ps, cycle 201]  read 000 returned 57520003, expected 57520001
    ERROR ir           0 of 1 items passed, 768 s
    PASS  rtl          7 of 7 items passed, 1359 s
            note: not a full proof: 748 of 17002 compare points rest on 20000 random cycles
    figures: synth_cells=57719 ... setup_slack_ns=0.66053 hold_slack_ns=0.063072

The power run had read test cases of release 1.0's ``ID``: while it ran, a make call for the
wrong copies of the unit test rebuilt the patched copy under ``build/eco2/src``, whose bench
cases are written only by the rule of ``build/eco2/design.json``, so the copy held the
committed cases until ``make eco2-src`` ran. It was a clash of two calls in one working
folder, not a fault of the layout. After ``make eco2-src``, ``--only power,ir`` passed::

    PASS  power        4 of 4 items passed, 362 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 607 s
    figures: power_mw=10.953

The drop was 0.19% (2.28 mV), as in release 1.1. DRC, LVS, the bench, coverage and mutants
were left to the closing run, and the bench, coverage and mutants of the patched design
passed in ``make eco2-bench``.
