R26 the base family from a clean checkout
=========================================

A clean clone of ``4c61b48`` with ``build/`` empty and an empty ``HOME`` ran
``make signoff FAMILY=base`` at the derived setting (two runs at once, seven slots each):
release 1.0 (``weser_rx``), its ECO release 1.1 (``weser_rx_eco1``) and release 1.3
(``weser_rx_eco2``). The call built the three layouts, their views and the reading of the
views, ran the first two levels' sign-off side by side and the third after them, and then
each level's own checks. R24's grade run shared the machine for the call's first minutes,
and CI of ``a4560a8`` and release 1.5's ECO work ran beside it later.

Result
------

::

    PASS weser_rx: signoff-run (2705 s)
        weser_rx: SIGNOFF PASS weser_rx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
        weser_rx: usage: wall 2706 s, cpu 11188 s (4.14 cores on average), peak summed resident 14.55 GiB at 1423 s, largest process 8.15 GiB, exit 0
    PASS weser_rx_eco1: eco-signoff-run (2776 s)
        weser_rx_eco1: SIGNOFF PASS weser_rx_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
        weser_rx_eco1: usage: wall 2776 s, cpu 11653 s (4.20 cores on average), peak summed resident 15.47 GiB at 2134 s, largest process 9.27 GiB, exit 0
    PASS weser_rx_eco2: eco2-signoff-run (2545 s)
        weser_rx_eco2: SIGNOFF PASS weser_rx_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
        weser_rx_eco2: usage: wall 2544 s, cpu 12993 s (5.11 cores on average), peak summed resident 15.44 GiB at 1843 s, largest process 9.28 GiB, exit 0
    PASS weser_rx_eco2: eco2-masks (257 s)
    weser_rx: 9 passed, 0 failed
    weser_rx_eco1: 9 passed, 0 failed
    weser_rx_eco2: 10 passed, 0 failed
    in all: 28 passed, 0 failed (5593 s)

Every own check passed: the scan shift runs, the X checks, the clock reports, the loop
reports on the slow parasitics of each run, the floorplan checks and release 1.3's mask
comparison. Each run's record check found its figures within the bounds of the rows of R05,
R09 and R16, so ``runs/signoff.csv`` is unchanged (setup +0.667, +0.661 and +0.661 ns; hold
+0.063 ns; power 10.92, 10.93 and 10.95 mW).

The rtl check
-------------

==================  ========  =============================  ===============================
level               rtl (s)   first reading to the solver    points on random cycles
==================  ========  =============================  ===============================
``weser_rx``        1,806     18:36 to 18:56, 20 minutes     744 of 16,915
``weser_rx_eco1``   1,951     18:37 to 18:58, 21 minutes     747 of 16,996
``weser_rx_eco2``   1,746     19:21 to 19:45, 24 minutes     748 of 17,002
==================  ========  =============================  ===============================

Each check read the RTL once (``read_slang-written``), took no optimised second reading, and
named no register without a partner. Release 1.1 had failed this check in R18 and R21 at
three slots. With seven slots the search's solver calls found free slots, and the DRC
finished last in every run (2,533 to 2,758 s).

The peak of two runs at once was 30.0 GiB (14.55 and 15.47 GiB, at different times), within
the plan's 33 GiB. The call took 93 minutes, the builds about 4 of them.
