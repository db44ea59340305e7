R27 release 1.5's whole sign-off
================================

A clean clone of ``64dcb60`` with ``build/`` empty and an empty ``HOME`` ran ``make
compact-eco-signoff-run SIGNOFF_JOBS=7 COMPACT_ECO_SIGNOFF_OPTIONS=--record`` under
``scripts/run_usage.py``, beside the last run of R26. The call built releases 1.0, 1.4 and
1.5 from the committed files; release 1.4's routed DEF (sha256 ``1865d00cc8095c7e...``) and
release 1.5's (``5eba9665f3d5a66c...``) are bit for bit those of the main build in R25. The
run wrote release 1.5's 14 rows of ``runs/signoff.csv``, and the project's own checks of
release 1.5 then ran on the clone's build.

Result
------

::

    PASS  frozen       11 of 11 items passed, 248 s
    PASS  power        4 of 4 items passed, 1651 s
    PASS  ir           2 of 2 items passed, 1994 s
    PASS  mutants      2 of 2 items passed, 2084 s
            note: survivor 111 (control): build/compact_eco1/src/rtl/eq_ring.sv:307: u_eq.u_ring.decide_valid stuck at 1 ...
    PASS  rtl          7 of 7 items passed, 2105 s
            note: not a full proof: 747 of 17005 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2374 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weser_rx_compact_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    usage: wall 2534 s, cpu 13724 s (5.42 cores on average), peak summed resident 14.26 GiB at 2083 s, largest process 8.64 GiB, exit 0

The goals hold the slot drain (1,654 cycles), the macro area, the outline (2,727,300 um2),
cells added, removed, moved and resized at 0 and the rerouted nets at 34 of 34. The own
checks that followed passed: ``compact-eco-masks`` (Metal1 to Metal5 and Via1 to Via4
alone), ``compact-eco-scan-sim`` (8 chains, 1,520 shift cycles), ``compact-eco-x-check``,
``compact-eco-clock-report`` (0 limits missed), ``compact-eco-loop-report`` (every limit
held, decision loop +1.063 ns, LMS ring +0.900 ns, the new sample-input path to
``drain_count[0]`` +1.040 ns) and ``compact-eco-check-floorplan``.

The rtl check and the spare flop
--------------------------------

::

    registers: 4166 of 4913 registers' next states proved equal to the RTL
    clocks:    4913 of 4913 registers' clocks and edges proved equal to the RTL
    resets:    4913 of 4913 registers' resets and sets proved equal to the RTL

The check read the RTL once and took no second reading, and no note names a register
without a partner. ``u_regs.restart_deferred`` lies on the spare flop
``spare_registers_0_14``, whose name differs, so the check paired it by its search and not
by name, and its next state is among those proved (``points.txt`` does not list it among
the undecided registers). The instance keeps its spare name, since a rename would show in
the frozen comparison as a cell removed and one added.

Before and after
----------------

==============================  ===================  ===================
figure                          release 1.4 (R20)    release 1.5 (R27)
==============================  ===================  ===================
setup, core clock (slow)        +0.672 ns            +0.672 ns
hold, every mode and corner     +0.060 ns            +0.060 ns
scan shift setup (slow)         +1.268 ns            +1.266 ns
new paths, setup (slow)         none                 +1.040 ns (loop report)
clock skew, insertion (slow)    0.276 ns, 2.03 ns    0.276 ns, 2.03 ns
static IR drop, worst rail      0.23%                0.23%
power on the workload           11.03 mW             11.03 mW
placed cells                    57,794               57,794
cells changed, nets rerouted    none                 0, 34
rtl points on random cycles     747 of 17,002        747 of 17,005
==============================  ===================  ===================

The layout is R25's, bit for bit, so its picture is ``runs/r25_layout.png``.
