R21 all five levels in one make signoff, three at once: two passes, three rtl failures
=======================================================================================

R21 is the first ``make signoff`` over all five levels with the settings that R18 led to
(the plan's section on the sign-off of every level): at most three sign-off runs at once,
three cores each, and ``patience = 2`` in every configuration, which doubles each tool's
time-out. It ran on a clean clone of commit ``ec569f3`` beside the project's other folders,
with ``build/`` linked to a new empty folder::

    make signoff

The five layouts were built, their views written and read within 6 minutes, and their
routed DEFs have the sha256 sums of releases 1.0 to 1.4 (``ecc260c12e671109``, ``b8127185f905e976``,
``a6c75d463e54605c``, ``652844ce16744884``, ``1865d00cc8095c7e``, first 16 digits). The runs
of releases 1.0, 1.1 and 1.2 started first; those of releases 1.3 and 1.4 took the slots of
the first two that ended, after about 7,500 s. Release 1.4's release run (R22) ran beside
the last two from its third slot.

====================  ========================================================  ===========  ========
level                 sign-off                                                  own checks   run (s)
====================  ========================================================  ===========  ========
``weser_rx``          SIGNOFF PASS weser_rx: 30 passed                          5 of 5       7,597
``weser_rx_eco1``     SIGNOFF FAIL: 30 passed; failed: rtl                      5 of 5       7,437
``weser_rx_130``      SIGNOFF FAIL: 30 passed; failed: rtl                      6 of 6       7,607
``weser_rx_eco2``     SIGNOFF PASS weser_rx_eco2: 31 passed                     6 of 6       8,821
``weser_rx_compact``  SIGNOFF FAIL: 30 passed; failed: rtl                      5 of 5       7,308
====================  ========================================================  ===========  ========

The own checks were those of R18 (scan shift, four-state reset run, clock report, loop
report on the routed database, floorplan check, and the reading of the views before the
run, with the grade's correlation and release 1.3's mask comparison). Every one passed. The
call ended after 17,302 s with ``in all: 44 passed, 3 failed``, the three failures being the
sign-off runs of releases 1.1, 1.2 and 1.4. Every run's figures equal the rows of ``runs/signoff.csv``, whose
record check passed in all five (setup +0.667, +0.661, +0.221, +0.661 and +0.672 ns; hold
+0.063, +0.063, +0.067, +0.063 and +0.060 ns; power 10.924, 10.934, 12.368, 10.953 and 11.026
mW).

Memory and cores
----------------

====================  ========  ==========  ===========  =====================
level                 wall (s)  CPU (s)     cores        peak summed resident
====================  ========  ==========  ===========  =====================
``weser_rx``          7,597     20,954      2.76         11.27 GiB at 4,671 s
``weser_rx_eco1``     7,437     20,559      2.76         13.10 GiB at 5,894 s
``weser_rx_130``      7,607     20,710      2.72         12.10 GiB at 5,272 s
``weser_rx_eco2``     8,821     24,548      2.78         12.89 GiB at 4,772 s
``weser_rx_compact``  7,308     20,177      2.76         11.93 GiB at 5,554 s
====================  ========  ==========  ===========  =====================

Three runs at once held: the machine kept at least 9 GiB free, the swap file stayed unused,
and the load average stayed near 8.4 on 15 cores.

The rtl failures
----------------

The rtl check failed in three of the four levels built from the patched RTL, as in R18 and
R20, now with fewer runs at once, doubled time-outs and cores to spare:

====================  ==========  ===============================================================
level                 rtl (s)     outcome
====================  ==========  ===============================================================
``weser_rx``          6,283       passed; 744 of 16,915 points on random cycles
``weser_rx_eco1``     7,156       failed: 147 registers of each side without a partner, through
                                  them 181 registers and the six slot buffers' ``A_MEN``
``weser_rx_130``      7,293       failed as ``weser_rx_eco1``
``weser_rx_eco2``     8,799       passed; 746 of 17,002 points on random cycles
``weser_rx_compact``  7,004       failed as ``weser_rx_eco1``
====================  ==========  ===============================================================

The unmatched registers are those of R18 and R20 (the RTL's ``u_mf.count`` bits, the
netlist's ``u_corr.token`` bits among them). What the runs' folders show, read from their
file times and not from the command's code:

* In every run the check reads the RTL a first time within a few minutes and then writes
  no file for an hour or more, while the sign-off's main process keeps one core busy.
  Alone (``--only rtl``, R18 and R20) the same step took about 1.5 minutes.
* In the three failures the check then read the RTL a second time, optimised, and its
  solver's last problem was small (about 23 kB); in the two passes it kept the first
  reading, and its last problem held the whole design (about 350 kB), as in the
  comparisons run again alone in R18 and R20, all of which passed.
* The failures ended after 7,004 to 7,293 s, as R18's did after 7,235 to 7,770 s without
  doubled time-outs, and release 1.3's comparison passed after 8,799 s; so the doubled
  time-outs did not change where the check gave up, and no fixed time marks it.
* Release 1.4's release run (R22), beside the last two runs of this call, passed the same
  check in 4,330 s, with the first reading, in a run that leaves out the kit's extra DRC
  rules and ended in 4,350 s.

So whether the sign-off's rtl check of the patched RTL passes in a whole run varies from run
to run on the same netlists and RTL, and neither the project's fewer runs at once nor the
doubled time-outs made it pass. The check's report calls the unmatched registers
different, where the same netlists pass when compared with less beside them; the project
does not change the command or its checks.

What stands in. For the patched levels the project's own proofs cover the same question in
functional mode: ``make eco2-equiv-synth`` proves the patched RTL equal to release 1.3's
synthesized netlist, which releases 1.3 and 1.4 are built from, ``make eco2-equiv-final``
proves it equal to release 1.3's routed netlist (2,395 points), ``make eco-equiv-synth`` and
``make g130-equiv-synth`` prove releases 1.1's and 1.2's RTL equal to their synthesized
netlists, and each run's ``equiv`` check, which passed in all five, proves the routed netlist
equal to the synthesized one. The sign-off's own rtl check passed for every level in some
run: R13 (releases 1.1 and 1.2), R16 and this run (release 1.3), R18's runs again alone and
R22 (release 1.4).

What R21 gave
-------------

SIGNOFF PASS for releases 1.0 and 1.3 in one call with all five levels; SIGNOFF FAIL on the
rtl check alone for releases 1.1, 1.2 and 1.4, with every other check, every recorded figure
and every own check passing. One ``make signoff`` with SIGNOFF PASS for all
five levels stays open. A next setting would have to make the rtl check's outcome not
depend on the run: the runs that passed it with the patched RTL were those at 12 or 14 cores
one after another (R13, R16), the comparisons alone, and release runs, which end sooner.

The five layouts are those of R05, R09, R13, R16 and R20, bit for bit; their pictures are
``doc/layout.png`` (release 1.1), ``runs/r13_layout.png``, ``runs/r16_layout.png`` and
``runs/r20_layout.png``.
