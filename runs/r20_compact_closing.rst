R20 release 1.4: the whole sign-off of the compact derivative
=============================================================

R20 is the closing run of release 1.4's layout (the plan's release 1.4 section, R19 for its
floorplan). It ran on a clean clone of commit ``9489a3b``, whose release 1.4 layout is bit
for bit that of every later commit (the routed DEF's sha256 begins ``1865d00cc8095c7e`` in
the main working copy and in the clone), with ``build/`` linked to a new empty folder::

    make signoff SIGNOFF_LEVELS=weser_rx_compact SIGNOFF_LEVEL_RUNS=1 SIGNOFF_LEVEL_JOBS=3 \
      COMPACT_SIGNOFF_OPTIONS=--record

which built release 1.4 (with release 1.0's floorplan for its pins and release 1.3's netlist
and views), wrote and read its views, ran its whole sign-off with ``--record`` and then its
own checks. The run started when R18's first run had ended, beside R18's three other runs
and then beside the RTL comparisons run again for R18. That commit still set four runs at
once and no doubled time-outs; ``signoff/weser_rx_compact.toml`` has since gained only
``patience = 2``.

Verdict
-------

::

    SIGNOFF FAIL weser_rx_compact (not signed off): 29 passed; failed: rtl; not applicable: rebuilt, levels, faults, record
    usage: wall 7185 s, cpu 19281 s (2.68 cores on average), peak summed resident 11.80 GiB at 5202 s, largest process 8.49 GiB, exit 2

Every check but ``rtl`` passed: DRC (3 of 3, density not checked, macros black boxes), LVS
(12 of 12), antennas, routing, the grid and static IR drop, timing in both modes at the three
corners, clocks, electrical rules, the crossings, the frozen ports and pin order against
release 1.3's layout, the bench, coverage, mutants, the gate-level run, and the goals, the
die area within the ceiling among them. The ``rtl`` comparison failed as R18's patched
levels had, after 6,876 s, which began while R18's three other runs were in their DRC:
147 registers of each side without a partner and, through them, 181 registers and the six
slot buffers' ``A_MEN`` reported as different. Run again on this run's build as it
was ending (``signoff run signoff/weser_rx_compact.toml --only rtl -j 6``, started while its
mutant runs finished), the comparison
passed: ``PASS  rtl  7 of 7 items passed, 513 s``, 744 of 17,002 compare points on random
cycles.
So release 1.4 passed every check of the sign-off, but not in one run: it is not signed off
until a whole run passes, which ``make signoff``'s three runs at once and doubled time-outs
are set for.

``--record`` wrote release 1.4's 14 rows of ``runs/signoff.csv``, from this run.

The own checks after the run all passed (``in all: 8 passed, 1 failed``, the failure being
the sign-off run): the views' reading before it (163 passed, every pin on release 1.3's edge
and in its order, ``clk`` 6.3 um from the southwest corner, a SPEF for each corner), scan
shift through all eight chains with the spare flops on them, the four-state reset run
(``ID`` 0x5752_0003), the clock report, the loop report with its limits (``every limit
held``) and the floorplan check.

Release 1.4 against release 1.3
-------------------------------

Release 1.3's figures are R18's run of ``weser_rx_eco2`` (equal to R16's); release 1.4's are
this run's, its own checks' and, for the floorplan, R19's floorplan stage.

==================================  ========================  ========================
figure                              release 1.3 (R16, R18)    release 1.4 (R20)
==================================  ========================  ========================
die                                 2,398.08 x 1,500.66 um    2,091.36 x 1,304.10 um
die area                            3,598,703 um2             2,727,343 um2
utilization at the floorplan        53.00% (release 1.0)      70.00%
utilization after routing           55.01%                    73.48%
placed cells                        57,721                    57,794
wire length                         3,159,013 um              3,002,896 um
worst setup, core clock (slow)      +0.661 ns                 +0.672 ns
worst hold, every corner            +0.063 ns                 +0.060 ns
scan shift setup (slow)             +1.523 ns                 +1.268 ns
decision loop slack, span           +1.216 ns, 218 x 268      +1.063 ns, 258 x 242
LMS ring slack, span                +0.945 ns, 273 x 268      +0.900 ns, 273 x 268
clk insertion (slow), clock report  1.891 to 2.105 ns         1.902 to 2.112 ns
clk skew, sign-off                  0.219 ns                  0.276 ns
static IR drop, worst rail          0.19%                     0.23% (2.71 mV, VDD)
power on the workload (typical)     10.953 mW                 11.026 mW
clock power on the workload         2.359 mW                  2.304 mW
==================================  ========================  ========================

Release 1.4 is 24% smaller in die area, with the same placed cells within 0.2%, 5% less
wire, and the same slack within 0.02 ns; its scan shift lost 0.26 ns of its 40 ns period to
longer chains across a denser core. The spare cells' cost against the same layout without
them (R19, ``make compact-spare-cost``): power 11.026 against 10.919 mW, clock power 2.304
against 2.289 mW, the flow's worst setup +0.51 against +0.65 ns.

The layout (``make compact-picture``), with the ten spare groups black:

.. image:: r20_layout.png
   :width: 640
   :alt: placed cells of release 1.4 by unit, with the macros named and the spare cells marked
