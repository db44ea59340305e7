R04 the project's own checks, each seen to fail once
====================================================

Every check that the project writes was run once on a bad input and failed there. The bad
inputs were made in scratch folders under ``build/`` and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - result
   * - ``check-floorplan``
     - placed DEF with ``paddr[0]`` moved to the north edge
     - "180 of 181 signal pins on their edges", exit 1
   * - ``check-floorplan``
     - the R02 placement, with capture flops drifting
     - 9 failures, such as 46 of 47 capture flops of ``u_slot_buf[0]`` farther than 25 um
   * - ``loop-report``
     - the floorplan database, with nothing placed
     - "no placed cell matches", exit 1
   * - ``clock-report``
     - the placed database, with no clock tree
     - 46.9 ns insertion, 37.6 ns skew, exit 1
   * - ``equiv``
     - placed netlist with one inverter made a buffer
     - not equivalent, a 12-frame trace on ``prdata[0]``, exit 1
   * - ``equiv``
     - placed netlist with one NAND2 on a buffer's read data made a NOR2
     - no answer when the 300 s budget ran out, exit 2, which fails the target
   * - ``scan-sim``
     - ``scan_in[3]``'s buffer fed from ``scan_in[4]``
     - chain 3: 386 of 757 bits wrong
   * - ``scan-sim``
     - one flop of chain 5 bypassed
     - chain 5: 692 flops measured, 693 expected
   * - ``scan-sim``
     - an SRAM output ORed into one shift path
     - chain 6: 379 bits unknown
   * - ``x-check``
     - ``irq``'s output buffer fed from a flop without reset
     - 439 unknown samples, X CHECK FAIL
   * - D = 4 assertion
     - engine copies with the update one stage later and one stage earlier
     - fails at symbol 4 (D = 5) and at symbol 3 (D = 3) of the first pass

The early sign-off and the whole sign-off are the sign-off command's and are not tested
here.
