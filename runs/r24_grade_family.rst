R24 the grade family from a clean checkout
==========================================

A clean clone of ``4c61b48`` with ``build/`` empty and an empty ``HOME`` ran
``make signoff FAMILY=grade`` on a newly replaced machine, at the derived setting of two
runs at once with seven slots each (the plan's section on the sign-off of every level). The
family's one level, ``weser_rx_130``, follows release 1.1, which the call leaves out, so its
build made release 1.0's and 1.1's layouts before its own. Beside it ran release 1.5's
ECO stages (eight router threads, a few minutes) and its unit simulations.

Result
------

::

    PASS weser_rx_130: g130-gds (138 s)
    PASS weser_rx_130: g130-views (11 s)
    PASS weser_rx_130: g130-read-views (18 s)
    PASS weser_rx_130: g130-signoff-run (2604 s)
        weser_rx_130: SIGNOFF PASS weser_rx_130: 30 passed; not applicable: lock, rebuilt, levels, faults
        weser_rx_130: usage: wall 2604 s, cpu 11780 s (4.52 cores on average), peak summed resident 15.28 GiB at 1482 s, largest process 8.71 GiB, exit 0
    PASS weser_rx_130: g130-correlation (11 s)
    ...
    PASS weser_rx_130: g130-check-floorplan (5 s)
    weser_rx_130: 10 passed, 0 failed
    in all: 10 passed, 0 failed (2805 s)

The run's figures repeat R13's rows (setup +0.221 ns at 7.692 ns, hold +0.067 ns, power
12.368 mW, 744 of 16,996 rtl points on random cycles), and its record check found every
figure within its bound of those rows (16 of 16), so ``runs/signoff.csv`` is unchanged. The
own checks after the run, the grade's correlation table among them, passed.

The rtl check
-------------

::

    PASS  rtl          7 of 7 items passed, 1794 s
            note: not a full proof: 744 of 16996 compare points rest on 20000 random cycles

The check read the RTL once (``read_slang-written`` at 17:46) and reached its solver 21
minutes later, against 74 to 133 minutes in R21's whole runs at three slots; it took no
second, optimised reading, and no note names a register without a partner. The DRC finished
last (2,590 s), after LVS (1,596 s) and the rtl check, so no solver call waited behind a
deck for long. This is the first whole run at the derived setting, and it passes the check
with every register paired by name, as R23 expected.

What was not run
----------------

The family of release 1.0 and its ECOs and the compact family are recorded apart. The whole
run took 43 minutes here, against 101 to 115 minutes on the machine of R16 to R22; the
machine was replaced before this session, and its speed was not measured in any other way.
