R12 flow and sign-off slack of the grade, and the repair margins
=================================================================

The flow times with the kit's current Liberty (revision 0.1.4) and its router's extraction,
the sign-off with the flow platform's Liberty (revision 0.1.3) and its own extraction. R08
found a flop's clock-to-output at the fast corner 0.233 ns in the first and 0.152 ns in the
second, and expected the flow to be pessimistic on setup and optimistic on hold. At 130 MHz
the difference decides how far the flow over-repairs setup and whether it misses hold, so
the two were compared on the grade's routed layouts.

Method
------

``make g130-correlation`` reads the three worst endpoints of each mode, corner and check
from the sign-off's timing reports, and times them on the routed database twice in the
router: in the flow's view (the kit's Liberty, the router's extraction) and in the
sign-off's view (the platform's Liberty and the sign-off's SPEF of each corner). It also
times the flow's three worst paths between registers in both views, since the reports'
worst hold paths are all from ports. The sign-off's view reproduces the reports within
0.026 ns. The larger differences (0.013 to 0.026 ns) are on the ready path, whose budget
counts from a mean clock arrival that each session works out for itself, and the rest lie
within 0.011 ns, so the view stands in for the sign-off on the paths that its reports do not
list.

First routed run (R11's layout, release 1.0's margins)
------------------------------------------------------

Made with the first version of the script, on the sign-off run of R11 (``--only`` timing
checks), excerpts in ns::

    mode   corner   check  endpoint                                   report    view    flow  flow-so
    func   slow     setup  u_demap.entry_user_q[8]/D                  +0.188  +0.162  +0.177   -0.011
    func   slow     setup  register: u_slot_buf[4].u_port.capture_q[5]/D       +0.241  +0.176   -0.065
    func   slow     hold   u_apb.strb_q[2]/D                          +0.235  +0.241  +0.210   -0.025
    func   slow     hold   register: u_corr.search_done/SCD                    +0.363  +0.253   -0.110
    func   typical  setup  u_demap.entry_user_q[8]/D                  +1.137  +1.121  +1.094   -0.043
    func   typical  hold   u_apb.strb_q[2]/D                          +0.126  +0.135  +0.113   -0.014
    func   fast     setup  u_demap.entry_user_q[8]/D                  +1.659  +1.646  +1.611   -0.048
    func   fast     hold   u_apb.strb_q[2]/D                          +0.066  +0.070  +0.054   -0.012
    func   fast     hold   register: u_corr.search_done/SCD                    +0.135  +0.066   -0.068
    shift  slow     setup  u_regs.u_err_bank.lost[13]/D               +1.298  +1.298  +1.090   -0.208
    shift  fast     hold   u_apb.strb_q[2]/D                          +0.066  +0.070  +0.054   -0.012
    setup, the sign-off's worst reported paths: flow minus sign-off from -0.219 to -0.009
    hold, the sign-off's worst reported paths: flow minus sign-off from -0.025 to -0.011

In that first version the sign-off's view timed a register endpoint from any start, so a
port path into the same flop could set it. Its register rows for setup are therefore not
used, and the margins below rest on the rows from the reports, which it timed the same way
in both views.

The flow is pessimistic on every compared path, setup and hold alike. Its hold slack is
lower than the sign-off's by 0.011 to 0.025 ns on the port paths and by 0.045 to 0.110 ns on
the paths between registers. The longer clock-to-output that R08 saw lengthens the data
path, but the newer Liberty's hold times and the flow's extraction outweigh it on these
paths, so the flow does not miss hold here.

Margins
-------

A path that the flow repairs to its margin ``m`` has at least ``m + g`` at sign-off, where
``g`` is the smallest amount by which the flow read a compared path slower. With ``g`` of
0.009 ns (setup) and 0.011 ns (hold), margins of 0.02 ns leave each repaired path about 0.03
ns at sign-off, the margin that release 1.0's hold repair used and that left nothing at its
sign-off. The grade's settings (``flow/grade_130.tcl``) set ``setup_margin`` and
``hold_margin`` to 0.02 ns in place of 0.05 and 0.03. The hold margin into the macros stays
at 0.1 ns, since no macro pin was among the compared paths.

Run with the margins
--------------------

Commit ``221b3db`` rebuilt the grade with the margins. A scratch build of the same commit at
4 threads gave the same routed DEF as the build at 8 threads. The flow's timing after the tree
had 28 setup endpoints below zero (worst -0.285 ns, TNS -3.4 ns), and the routed design read
+0.177 ns setup and +0.056 ns hold in the flow, so the repair stage on the routed design
(``7_eco``) found no violation of the margins and left it as it was. The sign-off's timing
checks on the new layout::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=7.692 setup_slack_ns=0.22098 hold_slack_ns=0.067067

==============================  ==========  ==========
figure                          R11         R12
==============================  ==========  ==========
setup slack, sign-off (ns)      +0.188      +0.221
hold slack, sign-off (ns)       +0.066      +0.067
flow routed setup / hold (ns)   +0.18/0.05  +0.18/0.06
decision loop (loop report)     +0.611      +0.815
LMS ring (loop report)          +0.477      +0.483
ready into demap                +0.136      +0.160
memory reads                    +0.241      +0.234
==============================  ==========  ==========

The correlation on this layout, with the script comparing paths between registers with
paths between registers only::

    setup, the flow's worst paths between registers: flow minus sign-off from -0.226 to -0.056
    setup, the sign-off's worst reported paths: flow minus sign-off from -0.191 to -0.022
    hold, the flow's worst paths between registers: flow minus sign-off from -0.107 to -0.039
    hold, the sign-off's worst reported paths: flow minus sign-off from -0.022 to -0.009

The smallest differences, 0.022 ns on setup and 0.009 ns on hold, keep the margins' basis.
The whole table is written to ``build/g130/correlation.txt`` by ``make g130-correlation``,
which ``make signoff`` runs after the grade's sign-off.
