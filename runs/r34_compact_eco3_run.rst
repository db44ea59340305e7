R34 release 1.7's whole sign-off
================================

The main build ran ``make compact-eco3-signoff-run SIGNOFF_JOBS=10
COMPACT_ECO3_SIGNOFF_OPTIONS=--record`` on the tree of commit ``d64ad77`` (started at
``22ca995``, the same tree under an earlier message) on release 1.7's routed DEF (R33's kept
map), with some of the project's own checks of R33 beside it for its first minutes.

Result
------

::

    PASS  bench        12 of 12 items passed, 28 s
    PASS  slack        39 of 39 items passed, 132 s
    PASS  frozen       11 of 11 items passed, 294 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  power        4 of 4 items passed, 1397 s
    PASS  ir           2 of 2 items passed, 1564 s
    PASS  mutants      2 of 2 items passed, 1609 s
            note: survivor 111 (control): .../compact_eco3/src/rtl/eq_ring.sv:307: u_eq.u_ring.decide_valid stuck at 1 ...
    PASS  lvs          12 of 12 items passed, 1679 s
    PASS  rtl          7 of 7 items passed, 1998 s
            note: not a full proof: 749 of 17023 compare points rest on 20000 random cycles ...
    PASS  drc          3 of 3 items passed, 2285 s
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=11.038 period_ns=8.695 setup_slack_ns=0.20697 hold_slack_ns=0.059921 ...
    SIGNOFF PASS weser_rx_compact_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The run took 38 minutes. Every check passed, among them the bench with release 1.7's cases
at ``FF_TAPS`` 2, 3 and 4 (the next-burst case of ``backpressure`` included), the frozen
comparison with release 1.6 (cells added, removed, moved and resized 0, 138 nets rerouted
against the bound of 138), LVS with the SRAM macros as black boxes, and DRC without the
density rules. ``--record`` wrote release 1.7's 14 rows of ``runs/signoff.csv``.

=====================================  ==================  ==================
figure                                 release 1.6 (R32)   release 1.7 (R34)
=====================================  ==================  ==================
setup slack, core clock (slow)         +0.546 ns           +0.207 ns
hold, every mode and corner            +0.060 ns           +0.060 ns
scan shift (40 ns), setup (slow)       +1.260 ns           +1.247 ns
clk insertion, mean (slow)             2.03 ns             2.04 ns
clk skew                               0.277 ns            0.276 ns
static IR drop, worst rail             0.23%               0.23%
power on the workload (typical)        11.03 mW            11.04 mW
coverage, lines and branches           98.8%, 97.2%        98.8%, 97.0%
mutants caught                         100% and 95%        100% and 95%
rtl points on random cycles            751 of 17,005       749 of 17,023
=====================================  ==================  ==================

The worst setup path is R33's, carrier 4's flag for the next burst. Branch coverage reads
97.0% (617 of 636) against release 1.6's 97.2%; the branches left uncovered were not
compared with release 1.6's list.

The loop report, which reads the sign-off's parasitics, ran after the run on the same
database: ``loop report: every limit held``, the decision loop at +1.063 ns and the LMS
ring at +0.893 ns. The other own checks of this layout are R33's.
