R01 trial synthesis and placement at FF_TAPS 2, 3 and 4
=======================================================

The full RTL (commit ``aa77570``) was synthesized at the 8.695 ns period with every
register kept and placed through the project's flow (floorplan at 53% utilization, scan
swap, power grid, timing-driven global placement, scan stitching, design repair and
detailed placement) once for each accepted value of ``FF_TAPS``. The three runs used
four threads each. Timing is the placed design at the slow corner with ideal clocks,
5% OCV and 3% setup uncertainty. Hold is shown before the clock tree and before any
hold repair, so it is not a finding yet.

=========  ===========  ============  ========  ========  ========  =========================
FF_TAPS    synthesized  placed cells  WNS (ns)  TNS (ns)  hold      die (um)
=========  ===========  ============  ========  ========  ========  =========================
2          52,230       57,777        +0.32     0.00      -0.59     2,399.52 x 1,496.88
3          58,990       65,008        -0.19     -0.47     -0.58     2,440.32 x 1,527.12
4          65,554       72,214        -0.40     -3.03     -0.59     2,483.04 x 1,553.58
=========  ===========  ============  ========  ========  ========  =========================

No value comes near the plan's 32,000 placed cells. The plan assumed 19,000 cells for the
engine, and synthesis gives 26,876, 32,930 and 39,251 for the engine alone. The kit has no
full-adder cell, so each multiplier is built from AND-OR-invert and XOR gates, and the
engine's products take about 14,500 cells at ``FF_TAPS`` = 3. The same logic synthesized at
a 30 ns period is no smaller, so the size does not come from timing pressure. ``FF_TAPS``
is set to 2, the value nearest the plan and the only one under the ceiling of 64,000
cells. The design was neither padded nor cut.

Worst placed paths at ``FF_TAPS`` = 2, all in the engine and all met:

::

   0.315  u_eq.u_derotator.window_q[261]      -> u_eq.u_ring.ring_product_common[56]
   0.321  u_eq.u_derotator.select_angle_q[6]  -> u_eq.u_derotator.window_q[32]

At ``FF_TAPS`` = 3 the tap update (``window_q`` to ``ring_tap_i``) misses by 0.19 ns,
within the trial's 5% allowance. Not checked in these runs: global routing, the clock
tree, hold repair and sign-off.
