R22 release 1.4
===============

Release 1.4 is commit ``ec569f3``, which holds the layout of R20 (routed DEF sha256
``1865d00cc8095c7e...``, first 16 digits, in R20's clone of ``9489a3b``, in R21 and here)
and R20's rows of ``runs/signoff.csv``. A clean clone of ``ec569f3`` beside the project's
other folders, with ``build/`` linked to a new empty folder, built release 1.4 and release
1.3's design description with ``make compact-gds build/eco2/design.json``, and then
``signoff run signoff/weser_rx_compact.toml --release -j 6`` ran the release bars, under
``scripts/run_usage.py``, beside the last two runs of R21.

First attempt
-------------

The first release run failed on its frozen check alone::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco/9_eco.def

Release 1.4's configuration keeps the ports and pin order of release 1.1's routed DEF,
which ``make compact-gds`` does not build and which ``compact-signoff-run`` did not ask for.
The other 30 checks passed, rtl among them (3,993 s). ``make build/eco/9_eco.odb`` then
built that DEF (sha256 ``b8127185f905e976``, release 1.1's), and the Makefile's sign-off run
targets now build every file their configurations read (commit ``905ed69``); the release
run was started again on the same build.

The release run
---------------

::

    PASS  frozen       2 of 2 items passed, 617 s
    PASS  gatesim      16 of 16 items passed, 2420 s
    PASS  power        4 of 4 items passed, 2462 s
    PASS  routing      6 of 6 items passed, 3250 s
    PASS  ir           2 of 2 items passed, 3464 s
    PASS  drc          3 of 3 items passed, 3698 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 3733 s
    PASS  lvs          12 of 12 items passed, 3831 s
    PASS  rtl          7 of 7 items passed, 4330 s
            note: not a full proof: 747 of 17002 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weser_rx_compact: 31 passed; not applicable: rebuilt, levels, faults
    usage: wall 4350 s, cpu 14480 s (3.33 cores on average), peak summed resident 11.86 GiB at 803 s, largest process 8.75 GiB, exit 0

The record check found every figure within its bound of the rows that R20 wrote into
``runs/signoff.csv`` (setup +0.672 ns, hold +0.060 ns, power 11.026 mW, die 2,727,343 um2,
wire 3,002,896 um), so release 1.4 repeats from a clean checkout. The release run leaves
out the kit's extra DRC rules at this size; R20's and R21's whole runs passed them. The rtl
check passed with the first reading of the RTL, as the comparisons run alone do (R21 says
how it fails in whole runs).

The layout is R20's, bit for bit, so its picture is ``runs/r20_layout.png``.
