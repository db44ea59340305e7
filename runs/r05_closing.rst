R05 closing sign-off in the frozen outline
==========================================

A review of the frozen design after R03 found nine faults (``doc/design_review.rst``, rows
F1 to F9). Four of them changed the RTL after its freeze: clock gates over every register
group that holds its value (F1), indexed reads that never leave their arrays (F2),
constant and duplicated registers removed (F3), and the correlator's multiplier written as
a carry-save array (F7). The core straps were derived again (F4), the IR analysis is fed
from a modelled chip TopMetal2 grid (F5), and the loop report now times at the sign-off's
corner and parasitics (F6). The outline is unchanged.

Commit ``2c92e97`` was cloned into an empty folder with ``build/`` linked to a new empty
cache folder, and ``make signoff SIGNOFF_OPTIONS=--record`` rebuilt it from synthesis to
GDS and views, ran the whole sign-off at ``-j 8`` (66 minutes) and then the project's own
checks (69 minutes in all)::

    PASS gds (106 s)
    PASS views (12 s)
    PASS read-views (7 s)
    PASS signoff-run (3983 s)
    PASS scan-sim (3 s)
    PASS x-check (2 s)
    PASS clock-report (4 s)
    PASS loop-report (2 s)
    PASS check-floorplan (1 s)
    9 passed, 0 failed

The sign-off's verdict and the notes that matter::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 744 of 16915 compare points rest on 20000 random cycles
    PASS  ir           drop/VDD 0.19 % (at most 3), 2.28 mV; drop/VSS 0.1875 %, 2.25 mV
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        die_area_um2 3.5987e+06 (at least 3.5985e+06, at most 3.5989e+06)
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS weser_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` now holds this run's figures. The own checks on the same layout:
``make scan-sim`` shifted 753 bits through all eight chains (688 to 689 flops on chains 0
to 6, 63 on chain 7), ``make x-check`` found every control output known for 400 cycles
after reset and read the ID register as ``57520001``, ``make clock-report`` gave 1.918 to
2.100 ns of insertion delay and 0.182 ns of skew at the slow corner (0.850 to 0.970 ns at
the fast one), and ``make check-floorplan`` passed 64 checks.

Clock gating
------------

The clock report counts the flops behind each gate in the routed netlist. 41 gates now
hold 4,686 of the 4,883 flops, and 197 stay on the free clocks (185 on ``clk`` and 12 on
``pclk``). Gating roughly halved the workload's power, most of it in the flops' clock pins.

=============================  ========  ========
flops by clock                 R03       R05
=============================  ========  ========
``clk``, not gated             2,049     185
``pclk``, not gated            63        12
``u_rd_gate`` (read paths)     852       1,056
``u_corr.u_gate``              623       620
``u_eq.u_clock_gate``          1,240     1,261
``u_demap.u_clock_gate``       84        83
``u_mf``, 8 gates              none      407
``u_slot_wr``, 16 gates        none      400
sequencer, 2 gates             none      93
``u_regs``, 4 gates            none      128
``u_err_bank``, 5 gates        none      587
``u_apb``, 2 gates             none      51
=============================  ========  ========

Registers kept by the policy
----------------------------

Synthesis with and without the register-keeping policy of the synthesis script was
compared by flop name. Before the RTL fixes the policy kept 33 registers that synthesis
would otherwise remove: six constant bits of the sequencer's event code, the correlator's
``read_q`` and two address bits equal to a third, bit 0 of the demapper's difference and of
the ring's feedback sums, and twelve sign copies in the ring's products. All are gone from
the RTL. The policy now keeps only the nine reader tags of slot ports 0, 2 and 4, which
equal those of their pair's other port and are kept on purpose beside their macros.

Loop report
-----------

On the R03 layout the report gave the LMS ring +0.520 ns where the sign-off gave +0.757 ns
on the same path. It read the kit's newer cell Liberty, whose input pin capacitance ranges
put 0.33 ns more on the path, and the router's own extraction, 0.09 ns more optimistic than
the sign-off's. It now reads the sign-off's slow-corner Liberty and SPEF and prints them::

    corner       slow_1p08V_125C, sg13g2_stdcell_slow_1p08V_125C.lib of the flow platform as the sign-off reads it
    derate       -early 0.9500, -late 1.0500
    uncertainty  setup 0.2610 ns on clk
    clocks       propagated
    parasitics   extracted, build/signoff/weser_rx/parasitics/slow_1p08V_125C.spef

    set             cells   slack (ns)        span (um)  worst path
    decision loop     140        1.216     218 x 268     u_eq.u_ring.loop_decision[1]$_DFFE_PP0P_/Q to u_eq.u_ring.loop_cand_error[0]$_DFF_P_/D
    lms ring          586        0.946     273 x 268     u_eq.u_ring.ring_tap_i[14]$_DFFE_PP_/Q to u_eq.u_ring.ring_product_imag[21]$_DFF_P_/D

The flow itself still times with the kit's newer Liberty, which is the more pessimistic of
the two, so its slack is a margin below the sign-off's.

RTL comparison
--------------

The 802 points that R03 left to random cycles were not all the correlator's multiplier,
whose product bits the note named first: 24 product bits and one sum bit were the
correlator's, and the rest lay in the ECC decoders behind the slot buffers (289), the
ring's tap products and sums (281), the derotator's products (98), the filter's products
(41) and smaller groups. Written as a carry-save array that synthesis keeps, the
multiplier's product bits are now proved. 744 of 16,915 points still rest on 20,000 random
cycles, among them a few correlator sums and CORDIC bits whose logic did not change. The
same treatment of the other multipliers and of the ECC trees was not tried.

Worst paths
-----------

From the sign-off's timing reports, which hold the five worst paths of each path group.
Logic depth counts the cells between the launch and the capture pin.

===============  =================================  =========================================  ======  =====
check            from                               to                                         slack   depth
===============  =================================  =========================================  ======  =====
setup, func,     ``m_axis_tready``                  ``u_demap.entry_user_q[9]``                +0.667  10
slow             ``m_axis_tready``                  ``u_demap.entry_user_q[10]``               +0.672  10
                 ``m_axis_tready``                  ``u_demap.entry_user_q[8]``                +0.676  10
                 ``m_axis_tready``                  ``u_demap.entry_user_q[11]``               +0.822  10
                 ``m_axis_tready``                  ``u_demap.entry_last_q[0]``                +0.834  10
setup, shift,    ``u_apb.dummy_q``                  ``u_err_bank.queue_syndrome[16]``          +1.577  30
slow             ``u_apb.dummy_q``                  ``u_err_bank.queue_word[19]``              +1.598  30
                 ``u_apb.dummy_q``                  ``u_err_bank.queue_word[18]``              +1.605  30
                 ``u_apb.dummy_q``                  ``u_err_bank.queue_syndrome[15]``          +1.606  30
                 ``u_apb.dummy_q``                  ``u_err_bank.queue_word[24]``              +1.609  30
hold, func and   ``pstrb[2]``                       ``u_apb.strb_q[2]``                        +0.063  1
shift, fast      ``paddr[10]``                      ``u_apb.addr_q[10]``                       +0.065  1
                 ``pstrb[3]``                       ``u_apb.strb_q[3]``                        +0.065  1
                 ``pwrite``                         ``u_apb.write_q``                          +0.066  1
                 ``paddr[11]``                      ``u_apb.addr_q[11]``                       +0.067  1
===============  =================================  =========================================  ======  =====

The functional setup paths are limited by the decoder's 4.8 ns budget on ``m_axis_tready``:
inside, the skid buffer's select passes nine gates and a net of six loads (177 fF) before
the entry flops. In shift mode the clock paths have 25 ns to spare, and the worst are the APB
request crossing into the core, bounded to one core period with the clock latency left out,
through the error bank's event queue. The hold paths are APB inputs with a zero minimum
delay into flops on the gated ``pclk``, whose tree is short (0.28 ns at the fast corner);
hold repair brought them to its margin. The same five hold paths lead both modes, since
shift holds the same ports. The worst internal functional path is the LMS ring, +0.946 ns
by the loop report.

Before and after
----------------

==============================  ==========  ==========
figure                          R03         R05
==============================  ==========  ==========
setup, func slow (ns)           +0.757      +0.667
setup, func typical (ns)        +1.945      +1.838
setup, func fast (ns)           +2.556      +2.479
hold, func fast (ns)            +0.087      +0.063
hold, func slow (ns)            +0.310      +0.227
setup, shift slow (ns)          +1.575      +1.577
LMS ring, loop report (ns)      +0.520      +0.946
decision loop (ns)              +0.850      +1.216
clk latency, mean (ns)          2.035       2.048
clk insertion, last pin (ns)    2.107       2.100
clk skew, sign-off (ns)         0.211       0.203
pclk latency, mean (ns)         0.275       0.634
clock gates                     4           41
synthesized cells               52,386      50,246
placed cells                    59,368      57,362
cell area (um2)                 828,520     824,331
utilization                     54.97%      54.84%
wire length (m)                 3.167       3.116
TopMetal1 straps, VDD and VSS   32 and 31   9 and 9
power, workload (mW)            21.09       10.92
clock power (mW)                4.69        2.34
sequential power (mW)           10.50       3.02
IR drop, worst rail             0.065%      0.19%
RTL points on random cycles     802         744
==============================  ==========  ==========

R03's IR figure was fed at points that no chip grid can provide. The new points lie only
where a modelled TopMetal2 strap crosses a TopMetal1 strap of its own net, and the straps
are four times farther apart, so the drop rose but stays far inside 3%. The worst hold
slack fell by 24 ps, on APB inputs into the bridge's gated flops. The worst functional
setup path is now a port path.

Not checked, as the notes say: density rules, the inside of the kit's macros, glitches
and crossings in the equivalence proofs, the 744 compare points on random cycles, and
dynamic IR drop. The peak current behind the strap derivation is an estimate.
