R13 closing sign-off of release 1.2 with releases 1.0 and 1.1
==============================================================

Commit ``4513aeb`` was cloned into an empty folder with ``build/`` linked to a new empty
cache folder, and ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=14`` built release
1.0 from synthesis, the ECO of release 1.1 on it and the 130 MHz grade from synthesis, each
to GDS and views, ran the whole sign-off of the three configurations one after another and
the project's own checks on each layout (2 hours 55 minutes in all)::

    PASS gds (67 s)
    PASS views (96 s)
    PASS read-views (7 s)
    PASS signoff-run (3335 s)
    PASS scan-sim (3 s)
    PASS x-check (2 s)
    PASS clock-report (4 s)
    PASS loop-report (2 s)
    PASS check-floorplan (1 s)
    PASS eco-gds (2 s)
    PASS eco-read-views (9 s)
    PASS eco-signoff-run (3562 s)
    PASS eco-scan-sim (5 s)
    PASS eco-x-check (3 s)
    PASS eco-clock-report (6 s)
    PASS eco-loop-report (4 s)
    PASS eco-check-floorplan (4 s)
    PASS g130-gds (4 s)
    PASS g130-read-views (9 s)
    PASS g130-signoff-run (3309 s)
    PASS g130-correlation (15 s)
    PASS g130-scan-sim (5 s)
    PASS g130-x-check (5 s)
    PASS g130-clock-report (8 s)
    PASS g130-loop-report (6 s)
    PASS g130-check-floorplan (6 s)
    26 passed, 0 failed

The ``views`` step built all three layouts, since ``make views`` writes the views of every
release. The sign-off's verdicts::

    SIGNOFF PASS weser_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS weser_rx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS weser_rx_130: 30 passed; not applicable: rebuilt, levels, faults, record

Releases 1.0 and 1.1 came out bit for bit: their synthesized netlists and routed DEFs have
the sha256 sums of the working build from before the constraints took the core period from
one variable, and ``--record`` rewrote their rows of ``runs/signoff.csv`` unchanged. The
file gained the 14 rows of ``weser_rx_130``. The grade's routed DEF equals that of R12's
working build.

The grade
---------

Selected lines of the grade's sign-off::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 744 of 16996 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  mutants      2 of 2 items passed (the survivor of releases 1.0 and 1.1)
    figures: bench_slot_drain_cycles=1654 synth_cells=51848 cell_area_um2=8.3798e+05
             wire_length_um=3.232e+06 power_mw=12.368 period_ns=7.692 setup_slack_ns=0.22098
             hold_slack_ns=0.067067

The own checks on the grade: ``make g130-read-views`` passed 157 checks, with size, 183 pins
and the obstructions on six layers equal to release 1.1's abstract and only antenna lines
differing (``ANTENNAGATEAREA``, ``ANTENNAPARTIALMETALAREA`` and the like). ``make
g130-scan-sim`` shifted 757 bits through all eight chains (692 to 693 flops on chains 0 to
6, 63 on chain 7), ``make g130-x-check`` found every control output known for 400 cycles
after reset and read ``ID`` as ``57520002``, ``make g130-clock-report`` gave 1.933 to
2.170 ns of insertion delay and 0.237 ns of skew at the slow corner (0.849 to 0.983 ns at
the fast one) over 4,910 flops behind 43 gates and the free clocks, and ``make
g130-check-floorplan`` passed 64 checks. The loop report on the sign-off's slow SPEF::

    decision loop     140        0.815     273 x 265     u_eq.u_ring.loop_decision[1] to u_eq.u_ring.loop_cand_error[4]
    lms ring          586        0.483     273 x 268     u_eq.u_ring.ring_tap_q[51] to u_eq.u_ring.ring_product_common[53]
    soft-bit outputs            1.039  u_demap.entry_user_q[9] to m_axis_tuser[9]
    memory reads                0.234  u_slot_buf[4].u_port.u_sram.u_macro/A_DOUT[5] to u_slot_buf[4].u_port.capture_q[5]

The correlation after the sign-off repeated R12's differences: the flow read every compared
path slower than the sign-off, by 0.022 ns or more on setup and 0.009 ns or more on hold.

The layout picture is ``runs/r13_layout.png``.

Before and after
----------------

Release 1.1 at 115 MHz (R09) against the grade at 130 MHz (R13):

==============================  ==========  ==========
figure                          R09         R13
==============================  ==========  ==========
period (ns)                     8.695       7.692
setup, func slow (ns)           +0.661      +0.221
setup, func fast (ns)           +2.477      +1.699
hold, func fast (ns)            +0.063      +0.067
hold, func slow (ns)            +0.228      +0.236
setup, shift slow (ns)          +1.556      +1.439
LMS ring, loop report (ns)      +0.945      +0.483
decision loop (ns)              +1.216      +0.815
clk latency, mean (ns)          2.054       2.108
clk skew, sign-off (ns)         0.221       0.171
synthesized cells               50,520      51,848
placed cells                    57,721      59,179
cell area (um2)                 830,135     837,984
wire length (m)                 3.153       3.232
power, workload (mW)            10.93       12.37
leakage (uW)                    13.7        13.7
IR drop, worst rail             0.19%       0.22%
slot drain (cycles)             1,654       1,654
spare cells                     160         none
==============================  ==========  ==========

The grade keeps 0.221 ns at 130 MHz where release 1.1 kept 0.661 ns at 115 MHz, 0.44 ns
less for a period 1.003 ns shorter, because synthesis and repair at the grade's period built
the worst paths again. The slot drain takes the same 1,654 cycles, as the cycle counts do
not depend on the period, and the workload's power rose by 13%, as the frequency did.

What was not checked: density rules and the inside of the kit's macros (DRC and LVS take
them as black boxes), dynamic drop, and 744 compare points of the grade's routed netlist
against the RTL, which rest on random cycles.
