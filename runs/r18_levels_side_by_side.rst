R18 the four released levels in one make signoff, side by side: three rtl failures
==================================================================================

Release 1.3's closing run (R16) took 101 to 115 minutes for each sign-off run one after
another, so a clean checkout's ``make signoff`` over four levels did not fit in a working
session. ``make signoff`` now runs the levels side by side (``scripts/run_levels.sh``, the
plan's section on the sign-off of every level): each level's sign-off run starts once its
layout and views are built and read, at most four runs at once with three cores each, and
its own checks follow its run. R18 runs it over the four released levels.

Probe
-----

The number of runs and their cores come from one probe, release 1.0's whole sign-off alone
at ``-j 3`` under ``scripts/run_usage.py`` (``runs/r18_probe_usage.tsv``), in the main
working copy on commit ``bfb9b5f``'s layout (release 1.0's routed DEF, sha256
``ecc260c12e671109...``), while release 1.4's first layouts were built beside it. It was
stopped after 4,596 s, when every check but the DRC's extra-rules decks had passed:

===========================  ================================================
figure                       probe
===========================  ================================================
wall time to the stop        4,596 s
CPU time                     10,742 s, 2.34 cores on average
peak summed resident memory  10.73 GiB at 763 s
memory at the stop           9.2 GiB (the main process 5.2 GiB, two DRC decks
                             and the LVS extraction)
checks passed                24, LVS among them (4,544 s)
===========================  ================================================

The stop left one DRC deck of the probe running under init; the step runners and
``run_usage.py`` now also find such a process by a tag in its environment, which a
detached test process showed (commit ``5676a19``).

The run
-------

R18 ran on a clean clone of commit ``00f2389`` beside the project's other folders, with
``build/`` linked to a new empty folder::

    make signoff SIGNOFF_LEVELS="weser_rx weser_rx_eco1 weser_rx_130 weser_rx_eco2"

with that commit's defaults of four runs at once and three cores each. It built the four
layouts, started the four sign-off runs between 4 and 11 minutes in, and ended after 9,513 s
with ``in all: 35 passed, 3 failed``. The routed DEFs have the sha256 sums of releases 1.0 to
1.3 (``ecc260c12e671109``, ``b8127185f905e976``, ``a6c75d463e54605c``, ``652844ce16744884``,
first 16 digits), and the record check of each run passed: every recorded figure equals its
row in ``runs/signoff.csv``, so the rows stay unchanged.

==================  ========================================================  ===========  ========
level               sign-off                                                  own checks   run (s)
==================  ========================================================  ===========  ========
``weser_rx``        SIGNOFF PASS weser_rx: 30 passed                          5 of 5       7,740
``weser_rx_eco1``   SIGNOFF FAIL: 30 passed; failed: rtl                      5 of 5       7,690
``weser_rx_130``    SIGNOFF FAIL: 30 passed; failed: rtl                      6 of 6       7,620
``weser_rx_eco2``   SIGNOFF FAIL: 30 passed; failed: rtl                      6 of 6       8,100
==================  ========================================================  ===========  ========

The own checks were the scan shift, the four-state reset run, the clock report, the loop
report on the routed database, the floorplan check, and the reading of the views before the
run; release 1.2 added the correlation of the flow's slack with the sign-off's and release
1.3 the mask comparison. Every one passed. Figures of the runs equal those of R05, R09, R13
and R16 (setup +0.667, +0.661, +0.221 and +0.661 ns; hold +0.063, +0.063, +0.067 and +0.063
ns; IR 0.19%, 0.19%, 0.22% and 0.19%; power 10.924, 10.934, 12.368 and 10.953 mW).

The rtl failures. In the three levels built from the patched RTL, the sign-off's comparison
of the routed netlist with the RTL ran for 7,328 s (``weser_rx_eco1``), 7,235 s
(``weser_rx_130``) and 7,770 s (``weser_rx_eco2``), against 3,510 to 4,010 s in R16, and
ended with 147 to 149 registers of each side without a partner (the RTL's ``u_mf.count``
bits and the netlist's ``u_corr.token`` bits among them) and, through them, 181 or 182
registers, the six slot buffers' ``A_MEN`` and, for release 1.3, ``irq`` reported as
different; the random runs did not follow. Release 1.0's comparison, which needs no second
reading of the RTL, passed in 4,617 s. The same netlists and RTL passed R16's comparison,
and the comparison was run again on R18's own build with ``--only rtl``: for release 1.3
while R18's release 1.1 run was in its DRC and release 1.4's run (R20) was starting, and for
releases 1.1 and 1.2 side by side with each other and R20's run:

==================  ================================================  ========
level               ``signoff run ... --only rtl -j 3``               time (s)
==================  ================================================  ========
``weser_rx_eco2``   PASS rtl 7 of 7 items; 748 of 17,002 points on    774
                    random cycles
``weser_rx_eco1``   PASS rtl 7 of 7 items; 747 of 16,996 points on    618
                    random cycles
``weser_rx_130``    PASS rtl 7 of 7 items; 744 of 16,996 points on    660
                    random cycles
==================  ================================================  ========

So the failures came from the load of four runs at once, under which the comparison's steps
ran past their time-outs, and not from the design. The project's remedy is to run fewer at
once and to double every tool's time-out (``patience = 2`` in every configuration); the
sign-off's report of unmatched registers as different under such a time-out is noted here
and left as the command gives it.

Memory. The four runs reached their DRC together, each with its main process (5 to 6.5 GiB)
and three extra-rules decks of about 2.5 GiB at once. At about 5,200 s into the runs the
machine had 0.6 GiB free; a 16 GiB swap file was added by hand (``swapon``) outside the
project during the run, of which at most 0.7 GiB was used, and no process was killed.

==================  ========  ==========  ===========  =====================
level               wall (s)  CPU (s)     cores        peak summed resident
==================  ========  ==========  ===========  =====================
``weser_rx``        7,740     21,096      2.73         11.97 GiB at 5,554 s
``weser_rx_eco1``   7,689     20,975      2.73         13.83 GiB at 5,514 s
``weser_rx_130``    7,619     21,068      2.77         12.68 GiB at 4,362 s
``weser_rx_eco2``   8,100     23,211      2.87         13.53 GiB at 6,737 s
==================  ========  ==========  ===========  =====================

The probe's 10.73 GiB had missed the DRC's third deck, so four runs of three cores did not
fit the machine's memory. The plan's section on the sign-off of every level derives three
runs at once from these figures, which ``make signoff`` now uses.

What R18 gave
-------------

Release 1.0 signed off again in one call with every own check. Releases 1.1, 1.2 and 1.3
did not: their sign-off runs failed on the rtl check alone, whose comparison passes when run
again with less beside it, and every other check and every own check passed on layouts bit
for bit those that signed off in R13 and R16. One ``make signoff`` with SIGNOFF PASS for all
four stays open, for a run with three at once.
