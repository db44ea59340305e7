R03 whole sign-off after the capture flops moved to their pins
==============================================================

R02 had shown capture flops far from their macro pins and two scan chains ending on flops
without a reset. The placement stage now puts each capture flop under its pin before global
placement, the floorplan check fails on a flop more than 25 um away or behind a cell, and
chains end on flops with a reset. The outline was frozen at the same time. The layout was
rebuilt from commit ``e10461a`` (RTL of ``f851e31``) and the whole sign-off ran once with
``--record`` (56 minutes at ``-j 8``), which wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 802 of 16999 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weser_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout: ``make scan-sim`` shifted 757 bits through all
eight chains (692 to 693 flops on chains 0 to 6, 63 on chain 7), ``make x-check`` found no
unknown control output after reset and read the ID register clean, ``make clock-report``
gave 2.107 ns of insertion delay and 0.212 ns of skew at the slow corner (0.968 and 0.102
ns at the fast one), ``make loop-report`` gave the decision loop +0.850 ns over 276 x 272
um and the LMS ring +0.520 ns over 276 x 276 um, and ``make check-floorplan`` passed 63
checks.

==============================  ==========  ==========
figure                          R02         R03
==============================  ==========  ==========
setup, func slow (ns)           +0.676      +0.757
setup, func typical (ns)        +2.024      +1.945
setup, func fast (ns)           +2.570      +2.556
hold, func fast (ns)            +0.090      +0.087
hold, func slow (ns)            +0.269      +0.310
setup, shift slow (ns)          +1.410      +1.575
worst capture path slack (ns)   +0.62       +1.09
clk latency, mean (ns)          2.00        2.03
clk skew (ns)                   0.162       0.211
port skew (ns)                  0.083       0.101
placed cells                    59,726      59,368
cell area (um2)                 834,771     828,520
utilization                     55.15%      54.97%
wire length (m)                 3.260       3.167
power, workload (mW)            21.17       21.09
IR drop                         0.063%      0.065%
==============================  ==========  ==========

Not checked, as the notes say: density rules, the inside of the kit's macros, glitches and
crossings in the equivalence proofs, and the 802 compare points left to random cycles.
