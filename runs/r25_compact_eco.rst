R25 release 1.5, the ECO on release 1.4's spares
================================================

Release 1.5's ECO was built on the main build at commit ``b127590`` from release 1.4's
routed database, which ``make`` had rebuilt on this machine bit for bit (``8_final.def``
sha256 ``1865d00cc8095c7e...``, first 16 digits). The plan's release 1.5 section gives the
mapping, which ``make compact-eco-map`` wrote before the first stage ran. One mapping was
tried, and it fitted.

Stages
------

::

    compact_eco: spare_registers_0_14 takes u_regs.restart_deferred$_DFF_PP0_, clock clknet_leaf_19_clk_trunk_net_4, reset net5248
    compact_eco: 34 nets change their pins, 0 of them are left without loads
    compact_eco: 0 router violations, 0 antenna violations
    compact_eco: shift mode, worst setup slack 1.029 ns, worst hold slack 0.046 ns

The router routed the 34 nets again and left every other wire as it was. The flow's own
timing after the final stage reads +0.506 ns setup and +0.049 ns hold in the functional
mode, and through the used spares at least +1.059 ns setup and +0.218 ns hold.

Checks on the routed ECO
------------------------

=====================================  =========================================================
check                                  result
=====================================  =========================================================
sign-off, ``--only frozen``            cells added, removed, moved, resized 0, 0, 0, 0; nets
                                       rerouted 34 (bound 34)
sign-off, ``--only slack,electrical``  39 of 39 and 19 of 19 items passed
``make compact-eco-masks``             placed cells 113,866 before and after, 0 differ; Metal1
                                       to Metal5 and Via1 to Via4 changed, no other layer
the same with Metal4 left out of the   ``FAIL: Metal4 changed``, exit 1
allowed list
``make compact-eco-equiv-final``       EQUIVALENT (exit 0) in 81 s, the patched RTL against
                                       ``9_eco.v``
``make compact-eco-scan-sim``          8 chains shift, chain 6 with 696 flops, the used flop
                                       652nd
``make compact-eco-x-check``           passed, ``ID`` reads 0x5752_0004
``make compact-eco-clock-report``      0 limits missed, skew 0.210 ns slow, 0.153 ns fast
``make compact-eco-check-floorplan``   64 passed, 0 failed
``make compact-eco-read-views``        160 passed, 0 failed; the abstract equals release
                                       1.4's line for line (2,723 lines)
=====================================  =========================================================

The mapping also stopped, as it must, when told to take a flop on the APB's reset (no free
spare flop) and when its fanout limit was set to 5 (no room on the ``ID`` decode's net).
The equivalence proof compares registers free, not paired one to one, and drops one
instance of the netlist (a spare flop with no load).

New paths. The worst new setup paths at the slow corner start at ``s_axis_tuser[2]``, the
last-sample handshake, and end at ``drain_count[0]`` (+1.017 ns); the other counter bits
keep +1.36 ns or more, the spare flop's ``D`` +2.41 ns and ``rdata_q[2]`` +2.14 ns. New hold
paths keep +0.26 ns or more at the fast corner. A reading of the routed netlist's fan-in of
``restart_deferred`` and of the counter's flops, back to ports and flops, finds
``s_axis_tlast``, ``s_axis_tvalid`` and ``s_axis_tuser[1:2]`` and no ``m_axis_tready``;
the same reading on ``u_demap.last_accepted_q`` finds ``m_axis_tready``. That reading was a
one-off script, not kept in the project.

Before and after
----------------

==============================  ===================  ===================
figure                          release 1.4 (R20)    release 1.5 (R25)
==============================  ===================  ===================
setup, core clock (slow)        +0.672 ns            +0.672 ns
hold, every mode and corner     +0.060 ns            +0.060 ns
scan shift setup (slow)         +1.268 ns            +1.266 ns
new paths, setup and hold       none                 +1.017 ns, +0.26 ns
placed cells                    57,794               57,794
cells changed, nets rerouted    none                 0, 34
spare gates and flops used      0 of 140, 0 of 20    14 of 140, 1 of 20
==============================  ===================  ===================

The slack rows are the sign-off command's, from ``--only slack,electrical``. IR drop and
power come from the whole runs, which are recorded apart, and the loop report needs a whole
run's parasitics and was not run here.

.. image:: r25_layout.png
   :width: 640
   :alt: release 1.5's routed layout by unit, with the 15 used spare cells marked
