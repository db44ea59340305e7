R16 closing sign-off of release 1.3 with releases 1.0, 1.1 and 1.2
==================================================================

How it ran
----------

Commit ``112cbdb`` was cloned into an empty folder with ``build/`` linked to a new empty
cache folder, and ``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=12`` started at
13:48. Its ``views`` step built all four releases from synthesis (release 1.0, the ECO of
release 1.1 on it, the 130 MHz grade and the ECO of release 1.3 on release 1.1) to their
views, and it ran release 1.0's whole sign-off and own checks::

    PASS gds (78 s)
    PASS views (135 s)
    PASS read-views (10 s)
    PASS signoff-run (6046 s)
    PASS scan-sim (5 s)
    PASS x-check (4 s)
    PASS clock-report (9 s)
    PASS loop-report (5 s)
    PASS check-floorplan (3 s)
    PASS eco-gds (6 s)
    PASS eco-read-views (20 s)

Release 1.0's sign-off (``signoff 1.6d``) took 101 minutes, not R13's 56. R15's second try,
two CI runs and the mask comparisons shared the machine in its first hour, but release 1.3's
run later took 115 minutes with less beside it: in both, the DRC began only 48 and 56 minutes
in, once LVS had begun, and its first deck of the kit's extra rules ran 52 to 55 minutes on one
core. At that pace the four configurations and the release run would not have ended within
the session, so the call was stopped at the start of release 1.1's sign-off, and the
remaining steps were run by the same target in the same folder, ``make signoff
SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=14 SIGNOFF_STEPS="..."``: release 1.3's steps first,
then release 1.3's release run (R17), and of releases 1.1 and 1.2 only the own checks that
read no sign-off run (below). The clone was moved from the cache folder to the working
folder before release 1.3's steps: the sign-off's ``lock`` check compares the project's
copies with the locked files beside the project folder, so release 1.0's run in the cache
folder reported ``not applicable: lock``; ``signoff run signoff/weser_rx.toml --only lock``
in the new place passed (3 of 3 items).

Release 1.3's steps were first started in the cache folder and stopped within a minute to
move the clone. That stop killed the step runner but not the make call under it, which went
on to start release 1.3's sign-off (``eco2-gds``, ``eco2-read-views`` and then
``eco2-signoff-run`` with ``-j 14 --record``) in the moved folder, where its ``lock`` check
passed. The next call's ``eco2-signoff-run`` step then failed at once, since the sign-off
command refuses a second run in a folder in use (``SIGNOFF ERROR: another run is using
.../signoff/weser_rx_eco2``), and that call's other steps ran beside the sign-off run, which
went on to its end. The verdict below is that
run's, from its report; its output is mixed into ``build/ci/eco2-signoff-run.log`` with the
second call's.

Release 1.0
-----------

The sign-off's verdicts, with the lines that repeat R13's left out::

    PASS  gatesim      16 of 16 items passed, 1520 s
    PASS  power        4 of 4 items passed, 2312 s
    PASS  mutants      2 of 2 items passed, 2752 s
            note: survivor 111 (control): rtl/eq_ring.sv:307: u_eq.u_ring.decide_valid stuck at 1 ...
    PASS  lvs          12 of 12 items passed, 3450 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, ... (the kit's)
    PASS  rtl          7 of 7 items passed, 3510 s
            note: not a full proof: 744 of 16915 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 6035 s
            note: density was not checked
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS weser_rx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``--record`` rewrote release 1.0's rows of ``runs/signoff.csv`` unchanged.

Bit for bit
-----------

The routed DEFs of this build have these sha256 sums (first 16 digits). A clean clone of
the tag ``v1.2`` built with ``make g130-final`` in the same session gave the same three sums
for releases 1.0, 1.1 and 1.2, and the working build of R15 gave the same for release 1.3:

=========================  ==========================  ================
release                    DEF                         sha256
=========================  ==========================  ================
1.0                        ``build/flow/8_final.def``  ecc260c12e671109
1.1                        ``build/eco/9_eco.def``     b8127185f905e976
1.2                        ``build/g130/8_final.def``  a6c75d463e54605c
1.3                        ``build/eco2/10_eco.def``   652844ce16744884
=========================  ==========================  ================

Release 1.3
-----------

The whole sign-off of release 1.3 (``signoff run signoff/weser_rx_eco2.toml -j 14
--record``, 1 hour 55 minutes), with the lines that repeat release 1.1's left out::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        12 of 12 items passed, 35 s
    PASS  electrical   19 of 19 items passed, 191 s
    PASS  slack        39 of 39 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  frozen       11 of 11 items passed, 442 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      16 of 16 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 2287 s
            note: survivor 111 (control): .../eco2/src/rtl/eq_ring.sv:307: u_eq.u_ring.decide_valid stuck at 1 ...
    PASS  power        4 of 4 items passed, 2337 s
    PASS  routing      6 of 6 items passed, 3365 s
    PASS  ir           2 of 2 items passed, 3468 s
    PASS  lvs          12 of 12 items passed, 3927 s
    PASS  rtl          7 of 7 items passed, 4010 s
            note: not a full proof: 749 of 17002 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 6895 s
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS weser_rx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

``goals`` holds the four cell counts at 0 and ``nets_rerouted`` at 65, its bound. ``--record``
added the 14 rows of ``weser_rx_eco2`` to ``runs/signoff.csv``. The sign-off's ``equiv``
check compares release 1.3's routed netlist with itself, since that netlist is the
configuration's synthesized one; ``make eco2-equiv-final`` proved the patched RTL equal to it
on the working build of the same layout (equal DEF), 2,395 compare points in 78 s, and
failed on ``prdata[0]`` with release 1.1's RTL in its place.

The project's own checks on release 1.3's layout::

    PASS eco2-gds (7 s)
    PASS eco2-read-views (21 s)
    PASS eco2-masks (686 s)
    PASS eco2-scan-sim (11 s)
    PASS eco2-x-check (9 s)
    PASS eco2-clock-report (17 s)
    PASS eco2-loop-report (14 s)
    PASS eco2-check-floorplan (15 s)

    views: 155 passed, 0 failed  (abstract equal to release 1.1's, 2721 lines)
    SCAN SHIFT PASS: 8 chains, 1514 shift cycles  (chains 0 to 4 hold 693 flops, 5 and 6 hold 692)
    ID reads 57520003
    X CHECK PASS: control outputs known from reset on for 400 clk cycles, ID read clean
    clock report: 2 corners measured, 0 limits missed  (4,912 flops, 18 spare flops tied)
    decision loop +1.216 ns, LMS ring +0.945 ns
    floorplan: 64 passed, 0 failed

Masks. ``make eco2-masks`` compared release 1.3's GDS with release 1.1's: the same 178,804
placed cells with the same transformations, and changes on these layers alone, each given
with its area of difference:

=======  ==========  =======  ==========  =======  ==========
layer    um2         layer    um2         layer    um2
=======  ==========  =======  ==========  =======  ==========
Metal1   3.23        Via1     1.81        Metal2   128.11
Via2     8.99        Metal3   317.26      Via3     4.15
Metal4   462.19      Via4     2.92        Metal5   1113.17
=======  ==========  =======  ==========  =======  ==========

So the masks to make again are Metal1 to Metal5 and Via1 to Via4; Activ, GatPoly, Cont and
the other base layers, and TopVia1, TopMetal1, TopVia2 and TopMetal2, are release 1.1's.
The comparison was seen to fail on bad inputs: with Metal5 left out of the allowed layers it
failed on ``Metal5 changed``, and on releases 1.0 and 1.1, whose ECO added cells, it failed on
``placed cells differ`` (3,964 placements). Commit ``f096ca1`` added a comparison of each
placed cell's own layout, after this run; on the same two files it found the 62 cell layouts
equal, and on a copy of release 1.3's GDS with one shape added to ``sg13g2_inv_1`` it failed
on ``cell layouts differ``.

Before and after
----------------

Release 1.1's figures from R09 (``runs/signoff.csv``, the README) against release 1.3's from
this run:

=====================================  =================  =================
figure                                 release 1.1, R09   release 1.3, R16
=====================================  =================  =================
setup slack, func, slow                +0.6610 ns         +0.6605 ns
hold slack, every mode and corner      +0.0633 ns         +0.0631 ns
setup slack, shift, slow               +1.556 ns          +1.523 ns
clk insertion delay, mean (slow)       2.05 ns            2.05 ns
clk skew                               0.221 ns           0.219 ns
static IR drop, worst rail             0.19%              0.19%
power on the workload (typical)        10.934 mW          10.953 mW
placed cells                           57,721             57,721
std-cell area                          830,135 um2        830,135 um2
wire length                            3,153,490 um       3,159,013 um
timed endpoints                        23,574             23,586
excepted endpoints                     5,882              5,886
flops on the scan chains               4,910              4,912
rtl points on random cycles            747 of 16,996      749 of 17,002
cells added, removed, moved, resized   542, 183, 0, 0     0, 0, 0, 0
nets rerouted                          not counted        65
=====================================  =================  =================

The worst setup and hold paths stay release 1.1's. The new paths through the used spares are
those of R15's second try, on the same layout (``runs/r15_eco2_development.rst``): +1.828 ns
of setup from ``drain_missed`` to ``irq`` and +0.230 ns of hold from ``drain_long`` into the
scan input of ``u_regs.drain_erased[2]`` are the least. The spares used are the plan's table
(23 gates, 2 flops).

.. image:: r16_layout.png
   :width: 640
   :alt: placed cells of release 1.3 by unit, with the macros named and the used spares marked

Release 1.3's routed layout (``make eco2-picture`` on the working build, whose DEF equals
this run's) with the 25 used spares black.

Releases 1.1 and 1.2
--------------------

Their own checks that read no sign-off run were run by ``make signoff SIGNOFF_STEPS="..."``
in the same folder::

    PASS eco-scan-sim (11 s)
    PASS eco-x-check (8 s)
    PASS eco-clock-report (15 s)
    PASS eco-check-floorplan (12 s)
    PASS g130-gds (13 s)
    PASS g130-read-views (28 s)
    PASS g130-scan-sim (17 s)
    PASS g130-x-check (15 s)
    PASS g130-clock-report (22 s)
    PASS g130-check-floorplan (22 s)
    10 passed, 0 failed

Not run in R16: the whole sign-off of releases 1.1 and 1.2, their loop reports and the
grade's correlation, which read a sign-off run's parasitics and reports. A run took about
105 minutes here (release 1.0's 101, release 1.3's 115), against R13's 56, and four runs and
the release run did not fit in the session, so release 1.3's run and its release run came
first. Both layouts are bit for bit those that passed in R13 (the sums above), and
``runs/signoff.csv`` keeps their rows from R09 and R13.
