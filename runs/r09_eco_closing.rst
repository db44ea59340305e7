R09 release 1.1 closing sign-off
================================

Commit ``4aca25b`` was cloned into an empty folder with ``build/`` linked to a new empty
cache folder, and ``make signoff SIGNOFF_OPTIONS=--record`` built release 1.0 from
synthesis to GDS and views, the ECO of release 1.1 on its routed database, ran the whole
sign-off on ``signoff/weser_rx.toml`` and on ``signoff/weser_rx_eco1.toml`` at ``-j 8`` and
the project's own checks on both layouts (2 hours 5 minutes in all)::

    PASS gds (93 s)
    PASS views (63 s)
    PASS read-views (7 s)
    PASS signoff-run (3597 s)
    PASS scan-sim (5 s)
    PASS x-check (4 s)
    PASS clock-report (7 s)
    PASS loop-report (6 s)
    PASS check-floorplan (1 s)
    PASS eco-gds (3 s)
    PASS eco-read-views (10 s)
    PASS eco-signoff-run (3532 s)
    PASS eco-scan-sim (5 s)
    PASS eco-x-check (3 s)
    PASS eco-clock-report (6 s)
    PASS eco-loop-report (4 s)
    PASS eco-check-floorplan (4 s)
    17 passed, 0 failed

The ``views`` step built the ECO as well, since ``make views`` writes both releases' views,
so ``eco-gds`` found its GDS made. The sign-off's verdicts::

    SIGNOFF PASS weser_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS weser_rx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 came out bit for bit: its routed DEF equals that of the working build of
R05's tree, and every figure that ``--record`` wrote for it equals R05's row in
``runs/signoff.csv``, which therefore changed only by the 14 rows of ``weser_rx_eco1``.

The ECO
-------

The cone comparison found 22 inputs of ``u_regs.rdata_q`` whose logic changed (bits 0 to 5
and 16 to 31: the new read and the new ID), and the 27 new flops and two clock gates of
``ERASED_LAST``. It took in 268 cells (239 gates, 27 flops, 2 clock gates) and reused 287
released nets of equal value, and the sweep removed 183 released gates of the old read
logic. The ECO added ten spare groups (160 cells and 50 ties), eight clock buffers (three
levels under each new gate, as under ``u_frames_gate``) and the cells of repair, routed
708 nets again and left no router or antenna violation. The new flops joined the shortest
clk chains, which now hold 692 to 693 flops.

The frozen check against release 1.0's routed database, and the ECO's own targets::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 183 changes
            note: clock_tree: frozen.except allows 57 changes
    PASS  goals        cells_moved 0 (at most 0), cells_resized 0 (at most 0),
                       cells_added 542 (at most 773), cells_removed 183 (at most 523)
    figures: cells_added=542 cells_removed=183 cells_resized=0 cells_moved=0 nets_rerouted=1133

The ECO destroyed the wires of 708 nets. Comparing the DEFs, 568 released nets changed
their wiring, 376 of them nets that the ECO touched and 192 neighbours that the detailed
router rewired around them, and 382 nets are new. The sign-off counts 1,133 by its own
rule. The ECO's DEF equals that of a second clean build of ``4aca25b``. The 57 clock-tree
changes that the exceptions allow are the 27 new flops, the 20 spare
flops, the two new gates and their eight buffers.

Other checks of release 1.1::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 747 of 16996 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 0.19 % (at most 3), 2.28 mV; drop/VSS 0.1875 %, 2.25 mV
    PASS  drc          3 of 3 items passed (862 KLayout rules)
            note: density was not checked
    PASS  lvs          compared 178804 instances, 58324 nets and 183 ports
    PASS  mutants      30 of 30, and 19 of 20 in control logic (the survivor of release 1.0)

The own checks on the ECO layout: ``make eco-scan-sim`` shifted 757 bits through all eight
chains (692 to 693 flops on chains 0 to 6, 63 on chain 7) and left the 20 spare flops out,
``make eco-x-check`` found every control output known for 400 cycles after reset and read
``ID`` as ``57520002``, ``make eco-clock-report`` gave 1.889 to 2.103 ns of insertion delay
and 0.214 ns of skew at the slow corner (0.828 to 0.970 ns at the fast one) over 4,910 flops
behind 43 gates and the free clocks, ``make eco-loop-report`` gave the decision loop
+1.216 ns and the LMS ring +0.945 ns on the sign-off's slow SPEF, and
``make eco-check-floorplan`` passed 64 checks. ``make eco-read-views`` passed 155 checks,
and the abstract equals release 1.0's line for line.

Worst paths
-----------

From the sign-off's timing reports of both runs. Depth counts the cells of the data path.

==============  ===============================  ======================================  ========  ========  =====
check           from                             to                                      R05       R09       depth
==============  ===============================  ======================================  ========  ========  =====
setup, func,    ``m_axis_tready``                ``u_demap.entry_user_q[9]``             +0.667    +0.661    10
slow            ``m_axis_tready``                ``u_demap.entry_user_q[10]``            +0.672    +0.665    10
                ``m_axis_tready``                ``u_demap.entry_user_q[8]``             +0.676    +0.669    10
                ``m_axis_tready``                ``u_demap.entry_user_q[11]``            +0.822    +0.815    10
                ``m_axis_tready``                ``u_demap.entry_last_q[0]``             +0.834    +0.828    10
setup, shift,   ``u_apb.dummy_q``                ``u_err_bank.queue_syndrome[16]``       +1.577    +1.556    30
slow            ``u_apb.dummy_q``                ``u_err_bank.queue_word[19]``           +1.598    +1.577    30
                ``u_apb.dummy_q``                ``u_err_bank.queue_word[18]``           +1.605    +1.585    30
hold, func,     ``pstrb[2]``                     ``u_apb.strb_q[2]``                     +0.063    +0.063    1
fast            ``scan_in[2]``                   ``u_record[3].count_q[8]`` (``SCD``)    not in    +0.064    1
                                                                                         the five
                ``paddr[10]``                    ``u_apb.addr_q[10]``                    +0.065    +0.065    1
                ``pstrb[3]``                     ``u_apb.strb_q[3]``                     +0.065    +0.065    1
==============  ===============================  ======================================  ========  ========  =====

The same paths lead. The functional setup paths lost 6 to 7 ps and the shift paths about
20 ps, while the mean insertion delay rose from 2.048 to 2.054 ns and the sign-off's skew
from 0.203 to 0.221 ns. The cells of these paths were not changed, so the loss lies in
their clock arrivals and in the loads that the new logic put on released nets; the paths
were not analysed further. The hold paths into the APB bridge are unchanged. The hold of
``scan_in[2]`` into the first flop of chain 2 fell from +0.072 to +0.064 ns.

Before and after
----------------

==============================  ==========  ==========
figure                          R05         R09
==============================  ==========  ==========
setup, func slow (ns)           +0.667      +0.661
setup, func fast (ns)           +2.479      +2.477
hold, func fast (ns)            +0.063      +0.063
hold, func slow (ns)            +0.227      +0.228
setup, shift slow (ns)          +1.577      +1.556
LMS ring, loop report (ns)      +0.946      +0.945
decision loop (ns)              +1.216      +1.216
clk latency, mean (ns)          2.048       2.054
clk skew, sign-off (ns)         0.203       0.221
clock gates                     41          43
registers                       4,883       4,910
synthesized cells               50,246      50,520
placed cells                    57,362      57,721
cell area (um2)                 824,331     830,135
utilization                     54.84%      55.01%
wire length (m)                 3.116       3.153
power, workload (mW)            10.92       10.93
leakage (uW)                    13.6        13.7
IR drop, worst rail             0.19%       0.19%
RTL points on random cycles     744         747
coverage, lines and branches    98.7, 97.1  98.7, 97.1
==============================  ==========  ==========

The spare set is 160 cells (two inverters, two buffers, three NAND2, three NOR2, one
AOI21, one OAI21, one MUX2, one XOR2 and two scan flops in each of ten groups) and 50 tie
cells, 2,867 um2 in all.

Not checked, as the notes say: density rules, the inside of the kit's macros, glitches
and crossings in the equivalence proofs, the 747 compare points on random cycles, scan
capture, and dynamic IR drop. The patched design ran the testbench at ``FF_TAPS`` 2 only.
