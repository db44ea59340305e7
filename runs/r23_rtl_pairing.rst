R23 the rtl check's unpaired registers
======================================

R18, R20 and R21 found the sign-off's rtl check of the patched levels failing in whole runs
at ``-j 3``, with 147 registers of each side without a partner, and passing alone, in the
release runs and at 12 to 14 cores. R23 compares what the check reads at each level, from
the run folders of R21 and R22 and from four comparisons run again alone on the main build
(commit ``ca4e226``, whose layouts are bit for bit those of R05, R09, R13 and R20).

What is unpaired
----------------

The failing runs' notes name the two sides::

    147 registers of the RTL have no partner: u_mf.count[9], u_mf.count[10], ... and 142 more
    147 registers of the final netlist have no partner: u_corr.token[0][0], ... and 142 more

The 147 are two unpacked arrays of the RTL, ``logic [8:0] count [12]`` in the matched filter
(108 bits) and ``token_t token [5]`` in the correlator (39 of its 40 bits are registers).
The netlist names them by element and bit (``u_mf.count[0][0]``, ``u_corr.token[0][0]``);
the RTL side names them bit by bit over the whole array (``u_mf.count[0]`` to ``[107]``,
``u_corr.token[0]`` to ``[39]``).

Those names come from the check's second reading of the RTL. In every failing run the check
folder holds a reading ``read_slang-optimised`` beside the first, ``read_slang-written``,
and the optimised one was written one to one and a half hours after the first (R21: 05:33
against 03:53 for release 1.4, 03:21 against 01:52 for release 1.2). The runs that passed,
release 1.0's in every call and the comparisons alone, hold the first reading only, and
their reports count every register of the netlist with no partner missing (R22: "4165 of
4912 registers' next states proved", with 747 points on random cycles). So the first
reading pairs the two arrays by name at every level, and the second, which the check takes
only after the first comparison has run out of time, does not.

What the check reads at each level
----------------------------------

==========================  ==================================================================
item                        release 1.0 against the patched levels
==========================  ==================================================================
design description          ``design.json`` against ``build/eco/design.json`` and
                            ``build/eco2/design.json``: the same top, clocks, reset and file
                            list; only the bench's arguments differ (``+cases=``)
source list and order       the same 21 files in the same order, from ``rtl/`` or from the
                            patched copy
reader                      the same at every level: the first reader stops on
                            ``mf.sv`` line 32 (an unpacked parameter array) at every level,
                            and ``read_slang`` reads the design
netlist names               the 108 ``u_mf.count`` and 39 ``u_corr.token`` flops carry the
                            same names in the routed DEFs of releases 1.0 to 1.4: synthesis
                            keeps registers as written, and the ECOs copy cones and keep the
                            registers' names
==========================  ==================================================================

The flops of each routed DEF, compared by name with release 1.0's
(``grep -oE "^ *- [^ ]* sg13g2_(s?df[a-z_0-9]*|dllrq[_0-9]*)"``):

==========  =============================================================================
release     flops beyond release 1.0's
==========  =============================================================================
1.1         ``u_regs.erased_last`` (22), ``u_regs.drain_erased`` (5), 20 spare flops
1.2         ``u_regs.erased_last`` (22), ``u_regs.drain_erased`` (5)
1.3         as 1.1; ``drain_long`` and ``drain_missed`` lie on two of the spare flops
1.4         as 1.1, with ``u_regs.drain_long`` and ``u_regs.drain_missed`` by name
==========  =============================================================================

Release 1.2 adds no register without its RTL name and failed as releases 1.1 and 1.4 did
(R18, R21), and release 1.3, whose two flops lie on spares, passed in R16 and R21 and
failed in R18. Which
level fails therefore does not follow from its unpaired registers. Synthesis did not move or
recode the two arrays, so ``[[retimed]]`` does not apply, and the netlists of releases 1.1
to 1.4 are frozen and the RTL locked, so no name can change. Nothing in the project was
found that makes the registers unpaired; the cause lies in how long the first comparison
waits in a whole run.

The comparison alone
--------------------

``signoff run signoff/NAME.toml --only rtl -v -j 3 --out build/signoff/NAME_rtl_alone``,
four at once on the main build:

====================  ========  ==========================================  ===================
level                 time (s)  outcome                                     first reading
====================  ========  ==========================================  ===================
``weser_rx``          676       PASS rtl, 744 of 16,915 points on random    1.7 min to the
                                cycles                                      solver
``weser_rx_eco1``     689       PASS, 747 of 16,996                         1.7 min
``weser_rx_130``      664       PASS, 744 of 16,996                         1.9 min
``weser_rx_compact``  681       PASS, 744 of 17,002                         1.6 min
====================  ========  ==========================================  ===================

No note names a register without a partner, and no level took a second reading. The
"first reading" column is the time from the reading's log to the solver's problem file; in
R21's whole runs the same step took 74 minutes (release 1.0), 89 and 100 minutes (releases
1.2 and 1.4, which then failed) and 133 minutes (release 1.3, which passed).
``weser_rx_130`` first stopped on a missing ``build/g130/design.json``, which ``make
g130-design`` wrote, and was started again.

What follows
------------

The check's search for partners stops after 30 minutes of wall time, which ``patience``
does not multiply, and each of its solver calls waits for one of the run's ``-j`` slots,
which the DRC decks, LVS and the simulations hold in a whole run at ``-j 3``. The plan's
section on the sign-off of every level derives the slots and runs at once from that: seven
slots a run, two runs at once. R24 and R25 run the grade family and the compact family so.
No 'tool:' row is added until a whole run at the derived setting fails the check.
