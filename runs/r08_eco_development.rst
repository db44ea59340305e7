R08 release 1.1 ECO, development runs
=====================================

The ECO of release 1.1 was brought up on the routed database of release 1.0 (R05's layout,
rebuilt bit for bit from the tree) in six rounds. Each round built the ECO stages and ran
parts of the sign-off on ``signoff/weser_rx_eco1.toml`` with ``--only``, from the working
tree between commits ``8ca4f8a`` and ``4aca25b``. The commit named in each paragraph holds
the fix that followed. The ECO's bounds (``cells_added`` at most 773, ``cells_removed`` at
most 523, no cell moved or resized) were written into the plan and the configuration during
these rounds and before the closing run, from the patch's synthesis and the spare set; the
first round had already shown 556 cells added and 183 removed. ``cells_added`` was first
set at 768 with three clock buffers and raised to 773 in round 4, when the new gates got
three buffer levels (eight buffers); it was not changed after that.

Round 1, nearest-flop stitching. Each new flop joined the chain of its nearest
clk flop. The frozen, equivalence, structure, crossing and electrical checks passed, and the
chains came out at 689 to 704 flops, which the floorplan check failed as unbalanced. Hold
failed on a new scan link::

    fail hold/func/fast_1p32V_m40C: -0.047097 ns (at least 0), u_regs.erased_last[5]$_DFF_PP0_/Q
         to u_slot_buf[3].u_port.rd_addr_out[5]$_DFFE_PP0P_/SCD; 4 of 10358 endpoints miss

Fix (``2f2ba16``): a new flop joins the shortest clk chain, next to that chain's flop
nearest to it, so the chains stay within one flop (692 to 693).

Round 2, balanced chains. Setup +0.745 ns, and one hold miss remained::

    fail hold/func/fast_1p32V_m40C: -0.008847 ns (at least 0), u_regs.drain_erased[4]$_DFFE_PP0P_/Q
         to u_regs.u_err_bank.u_record[3].control_q[1]$_DFFE_PP0P_/SCD; 1 of 10358 endpoints miss

Round 3, 0.1 ns more hold margin in repair for every register whose data or scan input the
ECO rewired. The same path still missed, by -0.0126 ns. The flow timed it at +0.124 ns. The
sign-off's report showed why: the new gate drove its five flops straight, so they were
clocked at 0.729 ns, against 0.998 ns for the record flop behind four buffer levels, and on
the kit's newer Liberty, which the flow reads, the flop's clock-to-output is 0.233 ns where
the sign-off's Liberty gives 0.152 ns. Fix (``acdb3d6``): each new gate drives
its flops through as many buffer levels as the released ``u_frames_gate`` (three), with one
leaf buffer for every eight flops.

Round 4, matched clock levels. Slack and clocks passed: setup +0.744 ns, hold +0.042 ns.
Reading the views found the abstract different from release 1.0's in five antenna lines of
``rst_n``: repair had buffered that port's net, which the ECO had not touched. Fix
(``3be419e``): nets that the ECO left alone are kept from repair, and the abstract then
equals release 1.0's line for line.

Round 5, untouched nets kept. Setup +0.661 ns, against +0.744 ns when repair could still
improve released nets and +0.667 ns in release 1.0, and hold +0.041 ns.

Round 6, the remaining checks but the bench's (``lock`` to ``sdc``, without ``bench``,
``coverage``, ``mutants`` and ``gatesim``), stopped after 22 minutes to start the closing
run. Two faults showed::

    FAIL  parasitics   0 of 3 items passed
          fail slow_1p08V_125C: 103 of 58010 loaded nets have no or partial parasitics
          (unrouted or open?): _000010_, _000011_, eco_net_25997, eco_net_25998, ...
    ERROR power        error run: power.workload is plusargs, or one of the bench's runs:
          test=workload,cases=bench, ...

Every net of the 103 touches a new flop. The new registers had plain brackets in their
names (``u_regs.erased_last[0]$_DFF_PP0_``) where the released ones have escaped brackets,
so the sign-off's timing did not join the parasitics to their pins, and the slack of
rounds 4 and 5 was read without those nets' wires. The power run's name carries the folder
of the patched bench's case files. Fix (``4aca25b``): new registers take escaped brackets,
and the configuration names the power run as the sign-off does. On a clean checkout of
``4aca25b`` the parasitics passed for every corner, with setup +0.661 ns and hold
+0.063 ns. Structure, crossings, equivalence with the patched netlist, macros, clocks,
constraints and the frozen check had passed in this round; DRC, LVS, the RTL comparison,
routing and IR had not finished and were left to the closing run.

==========================  ========  ========  ==========  ========  ===============
round                       setup ns  hold ns   hold fails  chains    abstract
==========================  ========  ========  ==========  ========  ===============
1 nearest-flop stitching    not read  -0.047    4           689-704   not read
2 balanced chains           +0.745    -0.0088   1           692-693   not read
3 more hold margin          +0.744    -0.0126   1           692-693   not read
4 matched clock levels      +0.744    +0.042    0           692-693   5 lines differ
5 untouched nets kept       +0.661    +0.041    0           692-693   equal
6 escaped names (4aca25b)   +0.661    +0.063    0           692-693   equal
==========================  ========  ========  ==========  ========  ===============

Release 1.0 (R05) had setup +0.667 ns and hold +0.063 ns. Rounds 1 to 5 timed the new flops'
nets without their parasitics, so their hold figures are not comparable with round 6.
