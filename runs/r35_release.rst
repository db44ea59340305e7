R35 release 1.7
===============

Release 1.7 is commit ``492547b``, which holds the ECO of R33 (routed DEF sha256
``3e98c2cc2ee6cd7e...``, first 16 digits, here and in R34) and R34's rows of
``runs/signoff.csv``. A clean clone of ``492547b`` with an empty ``HOME`` and an empty
``build/`` ran ``make -j3 build/compact_eco3/design.json build/compact_eco3/weser_rx.gds
build/compact_eco2/9_eco.odb``, which rebuilt releases 1.0, 1.4, 1.5, 1.6 and 1.7 and gave
the routed DEFs of releases 1.4, 1.5, 1.6 and 1.7 bit for bit as the main build's (sha256
beginning ``1865d00cc8095c7e``, ``5eba9665f3d5a66c``, ``c13790517bc5bc16`` and
``3e98c2cc2ee6cd7e``). ``make compact-eco3-signoff-run SIGNOFF_JOBS=14
COMPACT_ECO3_SIGNOFF_OPTIONS=--release`` then ran ``signoff run
signoff/weser_rx_compact_eco3.toml -j 14 --release`` under ``scripts/run_usage.py``, alone
on the machine.

::

    PASS  bench        12 of 12 items passed, 25 s
    PASS  slack        39 of 39 items passed, 108 s
    PASS  frozen       11 of 11 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 1344 s
            note: survivor 111 (control): .../compact_eco3/src/rtl/eq_ring.sv:307: u_eq.u_ring.decide_valid stuck at 1 ...
    PASS  lvs          12 of 12 items passed, 1650 s
    PASS  drc          3 of 3 items passed, 1663 s
    PASS  rtl          7 of 7 items passed, 1894 s
            note: not a full proof: 749 of 17023 compare points rest on 20000 random cycles ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=11.038 period_ns=8.695 setup_slack_ns=0.20697 hold_slack_ns=0.059921 ...
    SIGNOFF PASS weser_rx_compact_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
    usage: wall 1907 s, cpu 15331 s (8.04 cores on average), peak summed resident 12.96 GiB at 1551 s, largest process 8.99 GiB, exit 0

Every check passed, among them the bench with release 1.7's cases, the mutants (the control
survivor on ``decide_valid`` of every release), LVS and DRC with the SRAM macros as black
boxes and without the density rules, and the frozen comparison with release 1.6 (cells
added, removed, moved and resized 0, 138 nets rerouted against the bound of 138). The record
check found every figure within its bound of R34's rows. The project's own checks of this
layout ran on the main build in R33 and R34 on the same DEF and were not run again in the
clone. The layout's picture is ``runs/r33_layout.png``.
