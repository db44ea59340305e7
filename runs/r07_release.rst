R07 release 1.0
===============

Release 1.0 is commit ``3159b69``, which holds R05's design unchanged and adds its records,
the README and the integration notes. It was cloned into an empty folder with ``build/``
linked to a new empty cache folder. ``make signoff`` rebuilt it from synthesis to GDS and
views (64 minutes at ``-j 8``), and ``signoff run signoff/weser_rx.toml --release -j 8``
then ran the release bars on the same build.

``make signoff`` compared its figures with ``runs/signoff.csv`` of R05 and found every one
equal, so the rebuild repeats R05 exactly::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weser_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS gds (170 s)
    PASS views (30 s)
    PASS read-views (11 s)
    PASS signoff-run (3614 s)
    PASS scan-sim (3 s)
    PASS x-check (2 s)
    PASS clock-report (4 s)
    PASS loop-report (2 s)
    PASS check-floorplan (2 s)
    9 passed, 0 failed

The release run::

    PASS  slack        39 of 39 items passed, 201 s
    PASS  mutants      2 of 2 items passed, 2120 s
    PASS  drc          3 of 3 items passed, 2243 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 2256 s
    PASS  rtl          7 of 7 items passed, 2280 s
            note: not a full proof: 744 of 16915 compare points rest on 20000 random cycles
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weser_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 38 minutes. At a release of this size the sign-off leaves out the kit's extra DRC
rules, which the whole runs of R05 and of ``make signoff`` above did run and pass.

The figures are R05's: setup +0.667 ns and hold +0.063 ns, insertion delay 2.05 ns and
skew 0.203 ns, IR drop 0.19%, 10.9 mW on the workload, DRC 0 and LVS clean, inside the
frozen die of 2,398.08 x 1,500.66 um. The release leaves open what R05 leaves open: the
density rules, the inside of the kit's macros, the 744 RTL compare points on random cycles
and the dynamic drop were not checked.
