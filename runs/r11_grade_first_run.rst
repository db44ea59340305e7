R11 first run of the 130 MHz grade
==================================

The first layout of release 1.2 was built at commit ``fd502a1`` with ``make g130-final
g130-gds``: release 1.1's patched RTL synthesized at 7.692 ns, release 1.0's floorplan,
macro places, engine region, grid and flow settings, and release 1.1's 181 pins copied from
its final DEF. Nothing else was changed for the grade, so that its first paths show where
130 MHz binds.

Synthesis and placement
-----------------------

Synthesis gave 51,856 cells (4,910 registers) and estimated the clock met with 0.12 ns to
spare. The floorplan came out at 52.96% utilization, and the engine region of 273 x 273 um
holds the 586 loop and ring cells. Placement reached 54.09% utilization, with the seven clk
chains at 692 to 693 flops. ``make g130-check-placed`` passed 64 of 64 items.

With ideal clocks and before any repair, the flow's placed timing (the kit's Liberty) had
five endpoints below zero, all in the LMS ring::

    Startpoint: u_eq.u_derotator.window_q[272]$_DFF_P_
    Endpoint: u_eq.u_ring.ring_product_imag[53]$_DFF_P_
               -0.156   slack (VIOLATED)

The loop report on the placed design (the sign-off's Liberty at the slow corner, wires
estimated from placement, ideal clocks) gave each class of path named in the projection
from release 1.1:

====================  ===========  ==================================================
paths                 slack (ns)   worst path
====================  ===========  ==================================================
decision loop         +0.748       ``loop_decision[1]`` to ``loop_cand_error[4]``,
                                   140 cells over 273 x 265 um
LMS ring              +0.493       ``ring_tap_i[32]`` to ``ring_product_common[54]``,
                                   586 cells over 273 x 268 um
ready into demap      +0.371       ``m_axis_tready`` to ``u_demap.entry_user_q[8]``
soft-bit outputs      +0.614       ``u_demap.entry_user_q[9]`` to ``m_axis_tuser[9]``
sample inputs         +1.605       ``s_axis_tvalid`` to ``u_regs.drain_count[7]``
memory reads          +0.377       ``u_slot_buf[5]`` macro to its ``capture_q[41]``
====================  ===========  ==================================================

Clock tree, repair and routing
------------------------------

After the tree the flow saw 37 setup endpoints below zero (worst -0.285 ns, TNS -4.4 ns,
LMS ring products). Repair at the 1.0 margins (0.05 ns setup, 0.03 ns hold) ended at +0.188
ns: it removed 880 buffers, inserted 629 and resized 2,968 cells, and added 217 hold
buffers. Global routing left 3 tracks over the adjusted capacity in 3 places and no
overflow, at +0.222 ns setup and +0.059 ns hold. Detailed routing ended with 0 router and
0 antenna violations, and on extracted wires the flow read +0.18 ns setup and +0.05 ns hold.

The layout picture (``runs/r11_layout.png``) shows the units where release 1.0 has them: the
demapper by the east pins, the correlator between the east slot buffers, and the engine
around its region in the centre. The congestion report has no place with overflow, so no
floorplan change was called for.

Sign-off
--------

``signoff run signoff/weser_rx_130.toml --only slack,clocks,electrical,parasitics,frozen,sdc,corners``
passed all seven checks::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.692 setup_slack_ns=0.18755 hold_slack_ns=0.066132

The worst setup path is the ready path, which the projection from release 1.1 expected
at -0.31 ns. Synthesis and repair at 7.692 ns rebuilt it, and the select's fan-out now goes
through four inverters and a buffer that repair inserted::

    7.0387   input external delay (4.8 ns after the mean clock arrival)
    7.1735 ^ input7270/X (sg13g2_buf_8)
    7.2552 v _059444_/Y (sg13g2_nand2_2)
    7.4390 v _059446_/Y (sg13g2_xnor2_1)
    7.6335 ^ _062655_/Y (sg13g2_nor3_1)
    7.7474 v rebuffer4691/Y (sg13g2_inv_2)
    7.9411 v rebuffer6226/X (sg13g2_buf_2)
    8.1297 ^ rebuffer4690/Y (sg13g2_inv_2)
    8.3712 v _062660_/Y (sg13g2_inv_2)
    8.5795 ^ rebuffer10090/Y (sg13g2_inv_4)
    8.7649 v _067767_/Y (sg13g2_a22oi_1)
    8.8591 ^ u_demap.entry_user_q[8]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
    9.0466   data required time
    0.1876   slack (MET)

The capture clock reaches the entry at 1.947 ns (early derate), while the budget counts
from a register at the mean arrival, 2.239 ns with the late derate. Without derates the
entry is clocked at 2.049 ns, 0.08 ns before the mean of 2.132 ns, so 0.21 ns of the 0.29
ns is the 5% OCV on a 2.1 ns insertion. With the path met, no useful skew was planned. The loop report on the sign-off's slow SPEF
gave the classes after routing:

====================  ===========  ===========
paths                 placed       routed
====================  ===========  ===========
decision loop         +0.748       +0.611
LMS ring              +0.493       +0.477
ready into demap      +0.371       +0.136
soft-bit outputs      +0.614       +1.040
sample inputs         +1.605       +1.597
memory reads          +0.377       +0.241
====================  ===========  ===========

The loop report's ready path reads 0.05 ns less than the sign-off's, since it times the slow
corner alone and takes its own mean arrival for the budget. The decision loop closes with
no exception, and both loops stay inside the engine region.

The whole sign-off of this layout (``signoff run signoff/weser_rx_130.toml -j 8``, 66
minutes) passed every check but ``record``, which failed because ``runs/signoff.csv`` had
no row for ``weser_rx_130`` yet::

    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 744 of 16996 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL weser_rx_130 (not signed off): 30 passed; failed: record

Its figures: 59,244 placed cells, 840,396 um2 of cell area, power 12.38 mW on the workload
(10.93 mW at 115 MHz in R09), IR drop 0.235%, clock insertion 2.132 ns, skew 0.163 ns, slot
drain 1,654 cycles.

Result
------

The grade met 130 MHz at the first routed run with release 1.0's floorplan and settings.
Its first limits are the ready path (+0.188 ns) and the 512 x 64 reads (+0.241 ns). No
class of path called for a change of the floorplan, the regions or the select's structure.
What the run did call for is the repair margins, which R12 sets from the correlation of
the flow's slack with the sign-off's.
