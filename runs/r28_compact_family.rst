R28 the compact family from a clean checkout
============================================

A clean clone of ``b7613ca``, which holds R27's rows of release 1.5, with ``build/`` empty
and an empty ``HOME``, ran ``make signoff FAMILY=compact`` at the derived setting (two runs
at once, seven slots each): release 1.4 (``weser_rx_compact``) and release 1.5
(``weser_rx_compact_eco1``). The call built releases 1.0, 1.4 and 1.5, ran both sign-off
runs side by side and then each level's own checks. Nothing else ran on the machine but the
build of R29's clone in the call's first minutes.

Result
------

::

    PASS weser_rx_compact: compact-signoff-run (2164 s)
        weser_rx_compact: SIGNOFF PASS weser_rx_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
        weser_rx_compact: usage: wall 2164 s, cpu 11005 s (5.09 cores on average), peak summed resident 14.26 GiB at 1553 s, largest process 8.81 GiB, exit 0
    PASS weser_rx_compact_eco1: compact-eco-signoff-run (2384 s)
        weser_rx_compact_eco1: SIGNOFF PASS weser_rx_compact_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
        weser_rx_compact_eco1: usage: wall 2384 s, cpu 14364 s (6.03 cores on average), peak summed resident 13.46 GiB at 2034 s, largest process 8.40 GiB, exit 0
    PASS weser_rx_compact_eco1: compact-eco-masks (299 s)
    weser_rx_compact: 9 passed, 0 failed
    weser_rx_compact_eco1: 10 passed, 0 failed
    in all: 19 passed, 0 failed (2970 s)

Each run's record check passed 16 of 16, release 1.4's against R20's rows and release 1.5's
against R27's, so release 1.5's figures repeat from a clean checkout and
``runs/signoff.csv`` is unchanged. Every own check passed: the scan shift runs, X checks,
clock reports, loop reports on each run's slow parasitics, floorplan checks and release
1.5's mask comparison with release 1.4.

The rtl check
-------------

==========================  ========  =============================  =====================
level                       rtl (s)   first reading to the solver    points on random
                                                                     cycles
==========================  ========  =============================  =====================
``weser_rx_compact``        1,728     20:30 to 20:49, 20 minutes     744 of 17,002
``weser_rx_compact_eco1``   2,285     20:31 to 20:53, 22 minutes     747 of 17,005
==========================  ========  =============================  =====================

Both read the RTL once and named no register without a partner. Release 1.4 had failed the
check in R20 and R21 at three slots. With R24 and R26, every level has now passed its rtl
check in a whole run at the derived setting, so no 'tool:' row is added.

The two runs' peaks were 14.26 and 13.46 GiB, 27.7 GiB together, within the plan's 33 GiB.
The call took 50 minutes.
