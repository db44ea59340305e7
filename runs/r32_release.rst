R32 release 1.6
===============

Release 1.6 is commit ``835c59f``, which holds the ECO of R30 (routed DEF sha256
``c13790517bc5bc16...``, first 16 digits, here and in R31) and R31's rows of
``runs/signoff.csv``. A clean clone with an empty ``HOME`` built releases 1.0, 1.4, 1.5 and
1.6 at ``b5b67c5`` with ``make -j3 build/compact_eco2/design.json
build/compact_eco2/weser_rx.gds build/compact_eco1/9_eco.odb``, giving the DEFs of releases
1.4, 1.5 and 1.6 bit for bit as the main build's. It was then fast-forwarded to
``835c59f``, which changes documents, run records, the recorded rows and the goal's bound
alone, and the same ``make`` call found nothing to rebuild. ``make compact-eco2-signoff-run
SIGNOFF_JOBS=14 COMPACT_ECO2_SIGNOFF_OPTIONS=--release`` then ran ``signoff run
signoff/weser_rx_compact_eco2.toml -j 14 --release`` under ``scripts/run_usage.py``, alone
on the machine.

::

    PASS  frozen       11 of 11 items passed, 576 s
    PASS  drc          3 of 3 items passed, 2864 s
    PASS  rtl          7 of 7 items passed, 3048 s
            note: not a full proof: 751 of 17005 compare points rest on 20000 random cycles ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=11.031 period_ns=8.695 setup_slack_ns=0.54643 hold_slack_ns=0.059921 ...
    SIGNOFF PASS weser_rx_compact_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    usage: wall 3066 s, cpu 17009 s (5.55 cores on average), peak summed resident 12.59 GiB at 2645 s, largest process 9.02 GiB, exit 0

Every check passed, among them the bench with release 1.6's cases, the mutants (the control
survivor on ``decide_valid`` of every release), LVS, DRC and the frozen comparison with
release 1.5 (cells added, removed, moved and resized 0, 58 nets rerouted against the bound
of 58). The record check found every figure within its bound of R31's rows. The project's
own checks of this layout ran on the main build in R31 on the same DEF and were not run
again in the clone. The layout's picture is ``runs/r30_layout.png``.
