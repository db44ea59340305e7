R19 release 1.4: first placements and global route of the compact outline
==========================================================================

Release 1.4 lays release 1.3's function out again in an outline of at most 2.78 mm2 (the
plan's release 1.4 section). R19 holds the runs that decided its floorplan, each built with
``make compact-place`` (placement) or ``make compact-gds`` (through detailed routing) from
the synthesized netlist of release 1.3's patched RTL, with eight router threads. Timing is
the flow's, at the slow corner with the kit's Liberty: at placement with ideal clocks and
wires estimated from placement, at global route with the tree and wires estimated from the
routes. No sign-off run was made in R19; the closing run is R20.

The first three placements ran on working copies of the flow between commits ``7dbfa17``
and ``69b3b8d``, with the region code described below; the third is what ``69b3b8d``
commits, and the plan's section was written after them. Release 1.3's placement is release
1.0's (releases 1.1 and 1.3 are ECOs on it), so the comparison is with release 1.0's build.

Outline
-------

The floorplan stage (``build/compact/2_floorplan.log``) of every try::

    floorplan: die 2091.36 x 1304.10 um, core 2030.88 x 1243.62 um, cells 746040 um2, macros 1021953 um2, utilization 70.00%
    floorplan: engine region 273 x 273 um round (1046, 652) for 37308 um2 of loop and ring cells
    floorplan: cell area by unit (um2, flops at their scan twins' size): slot_port 112495, apb 86551, corr 97433, eq 333728, slot_wr 36010, mf 47055, demap 32665, none 103
    floorplan: 181 pins mapped from build/eco/9_eco.def, west 39, east 32, south 110
    pdn: top straps every 290.12 um, VSS at 143.14 um, in 7 slices of the 2030.88 um core

The die is 2,727,359 um2, under the ceiling of 2,780,000 um2.

Placements
----------

==================================================  ========  =======  =========  ==========
try                                                 WNS (ns)  TNS      hold (ns)  max. legal
                                                                                  move (um)
==================================================  ========  =======  =========  ==========
1. engine's other cells held in the middle column   -3.906    -233.5   -0.59 i    403
   and the west part of the gap, with the loop and
   ring square cut out of that region (61%)
2. the same region with the square inside it        -8.708    -536.5   -0.59 i    389
3. loop and ring square only, density 0.72          +0.094    0        -0.57 i    184
release 1.0 (1.3's placement), density 0.60         +0.302    0        -0.60 i
==================================================  ========  =======  =========  ==========

In tries 1 and 2 every failing path ran from the loop's error or the derotator's window
into the LMS ring's taps. Their cells, read from ``5_place.def`` along the worst path of try 1
(``u_eq.u_derotator.window_q[371]`` to ``u_eq.u_ring.ring_tap_i[46]``, 38 cells), jumped
four times between the middle column's centre, near (1,180, 460) um, and a cluster at
(1,240 to 1,260, 276 to 284) um at the mouth of pair 2's pin channel, and once to the
column's west edge at (848, 495) um, 250 to 600 um a hop. The region drew part of the ring's
logic to its edges, where its members had to give way to the cells that stayed outside it,
and in try 2 the overlapping regions made it worse. Try 3 holds only the loop and ring
registers, as release 1.0 does, and lets the placement density spread the rest: the picture
of its placement shows the engine round the square, filling the middle column and the west
part of the gap between pairs 1 and 2, with the demapper against the east pins, the
correlator north of the engine between pairs 0 and 2, and the filter, slot writer and
registers in the southwest, as planned.

Worst setup paths of try 3 at placement (``build/compact/reports/place_setup.rpt``), against
release 1.0's:

=======  ======  =========================================================================
slack    depth   path (try 3)
=======  ======  =========================================================================
+0.094   46      ``u_eq.u_ring.loop_error[1]`` to ``u_eq.u_ring.ring_tap_i[5]``
+0.249   45      ``u_eq.u_ring.loop_error[1]`` to ``u_eq.u_ring.ring_tap_i[3]``
+0.323   49      ``u_eq.u_derotator.select_word_q[3]`` to ``u_eq.u_derotator.window_q[8]``
+0.335   40      ``u_eq.u_derotator.select_angle_q[15]`` to ``window_q[212]``
=======  ======  =========================================================================

=======  ======  =========================================================================
slack    depth   path (release 1.0)
=======  ======  =========================================================================
+0.302   17      ``u_slot_buf[4].u_port.saved_q`` to ``u_slot_buf[4].u_port.rd_data[38]``
+0.354   42      ``u_eq.u_ring.ring_tap_q[0]`` to ``u_eq.u_ring.ring_product_common[25]``
=======  ======  =========================================================================

The ring's update is the first limit in both, 0.2 ns nearer in the compact outline, where
the same square holds the ring's registers among more of the engine's logic.

Loop report at placement (``make compact-loop-placed``), with the limits of the plan::

    set             cells   slack (ns)        span (um)   path span (um)  worst path
    decision loop     140        0.962     258 x 242        179 x 140     u_eq.u_ring.loop_decision[0]$_DFFE_PP0P_/Q to u_eq.u_ring.loop_cand_error[2]$_DFF_P_/D
    lms ring          586        0.420     273 x 268        232 x 367     u_eq.u_ring.loop_error[1]$_DFF_P_/Q to u_eq.u_ring.ring_tap_i[5]$_DFFE_PP_/D

    capture flops to the loop and ring registers    flops    distance (um)
    u_slot_buf\[0\].u_port.u_sram.u_macro              47             1147
    u_slot_buf\[1\].u_port.u_sram.u_macro              47             1096
    u_slot_buf\[2\].u_port.u_sram.u_macro              47              955
    u_slot_buf\[3\].u_port.u_sram.u_macro              47              903
    u_slot_buf\[4\].u_port.u_sram.u_macro              47              889
    u_slot_buf\[5\].u_port.u_sram.u_macro              47              942
    ...
    loop report: every limit held

The same report on release 1.0's placement, with the limits set to 300 and 1,200 um by a
settings file outside the project, read 1.255 and 0.668 ns, spans 218 x 268 and 273 x 268
um, the ring's worst path 274 x 370 um and the capture distances 1,138 to 1,401 um, and
failed on the ring's path span and on slot buffers 0 and 1; the same 300 um limit failed
try 3 on its ring's path (367 um). The plan's limits, 370 and 1,401 um, are release 1.0's
figures.

Global route
------------

Try 3 was routed (``make compact-gds``). Its first global route had no overflow, and the
router's report lists 574 gcell edges used above the adjusted capacity, by 2,004 tracks in
all (release 1.0: 5 edges, 5 tracks); after repair 662 edges and 2,091 tracks, still no
overflow. The map (``make compact-congestion-map``, ``runs/r19_congestion.png``) shows them at
the west mouths of pair 1's and pair 2's pin channels, where the capture data of the east
pairs turn toward the engine, and in a few spots round the loop and ring square:

.. image:: r19_congestion.png
   :width: 640
   :alt: placed cells of release 1.4 by unit with the gcell edges of its first global route that are used above the adjusted capacity

Worst setup paths at global route (``reports/global_route_setup.rpt``): +0.451 ns, 76 cells,
``u_corr.u_cordic.step[1]`` to ``u_corr.u_cordic.x[23]``, and +0.456 ns,
``u_eq.u_derotator.select_word_q[12]`` to ``window_q[1]`` (release 1.0: +0.560 ns,
``select_angle_q[2]`` to ``window_q[18]``); hold +0.047 ns (release 1.0: +0.055 ns). With
no overflow and timing met the run went on through detailed routing: 0 router violations,
0 antenna violations, setup +0.51 ns and hold +0.05 ns in the flow's view, 73% utilization.
The used capacity at the channel mouths needed no change.

Own checks on this layout
-------------------------

* Floorplan check at placement (``make compact-check-placed``): 64 passed, 0 failed
  (utilization 70.00% against 70% +- 1, halos clear, capture flops within 25 um of their
  pins, 181 pins on their edges, ``clk`` 6.3 um from the southwest corner, 4,932 scan flops
  on the chains, the seven ``clk`` chains 695 or 696 long).
* Clock report (``make compact-clock-report``): insertion 1.902 to 2.112 ns (slow), skew
  0.210 ns (slow) and 0.153 ns (fast), 0 limits missed.
* Scan shift (``make compact-scan-sim``): 8 chains, 1,520 shift cycles, passed; four-state
  reset run (``make compact-x-check``): passed, ``ID`` reads 57520003.
* Views (``make compact-read-views``): 158 passed, 0 failed, among them every pin on the
  same edge and in the same order as release 1.3's abstract.

Review C2. Release 1.1's spare flops had ``RESET_B`` tied low. In a copy of this layout's
routed netlist with spare flop ``spare_registers_0_14``'s reset tied low, the scan shift
run failed::

    make scan-sim GATE_NETLIST=build/c2_probe/tied_reset.v SCAN_NETLIST=build/compact/5_place.v \
      SCAN_LOG=build/compact/5_place.log SCANSIM_OUT=build/c2_probe
    FAIL: chain 6: the marker never reached scan_out[6]
    SCAN SHIFT FAIL: 1 of 8 chains

What the spare cells cost
-------------------------

``make compact-spare-cost`` builds the same layout without the spare set
(``build/compact_nospares``) and compares it with release 1.4's:

===========================  ===========  ===========  =======================================
figure                       with spares  without      note
===========================  ===========  ===========  =======================================
placed cells                 57,802       57,955       repair and the tree differ between the
                                                       two layouts by more than the 200 cells
                                                       of the set
clock buffers                1,046        980          66 more buffers for the 20 more sinks
setup, flow, routed          +0.51 ns     +0.65 ns
hold, flow, routed           +0.05 ns     +0.05 ns
power, workload (typical)    see R20      10.919 mW    the sign-off's power check (``make
                                                       compact-spare-cost``); with spares from
                                                       release 1.4's sign-off run
clock power, workload        see R20      2.289 mW
===========================  ===========  ===========  =======================================
