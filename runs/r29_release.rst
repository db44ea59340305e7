R29 release 1.5
===============

Release 1.5 is commit ``b7613ca``, which holds the ECO of R25 (routed DEF sha256
``5eba9665f3d5a66c...``, first 16 digits, here, in R27 and in R28) and R27's rows of
``runs/signoff.csv``. A clean clone of ``b7613ca`` with an empty ``HOME`` built releases
1.0, 1.4 and 1.5 with ``make build/compact_eco1/design.json build/compact_eco1/weser_rx.gds
build/compact/8_final.odb``, and then ``make compact-eco-signoff-run SIGNOFF_JOBS=14
COMPACT_ECO_SIGNOFF_OPTIONS=--release`` ran ``signoff run
signoff/weser_rx_compact_eco1.toml -j 14 --release`` under ``scripts/run_usage.py``, alone
on the machine after R28.

::

    PASS  frozen       11 of 11 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  ir           2 of 2 items passed, 1328 s
    PASS  lvs          12 of 12 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 1445 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed, 1684 s
            note: not a full proof: 747 of 17005 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weser_rx_compact_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    usage: wall 1692 s, cpu 11660 s (6.89 cores on average), peak summed resident 12.57 GiB at 1352 s, largest process 9.28 GiB, exit 0

The record check found every figure within its bound of R27's rows (setup +0.672 ns, hold
+0.060 ns, power 11.03 mW, die 2,727,300 um2), and the goals held cells added, removed,
moved and resized at 0 and the rerouted nets at 34. The release run leaves out the kit's
extra DRC rules at this size; R27's and R28's whole runs passed them. The rtl check read the
RTL once and left no register without a partner. The mutant run's one survivor is the
control mutant on ``decide_valid`` that every release has kept.

The layout is R25's, bit for bit, so its picture is ``runs/r25_layout.png``.
