R17 release 1.3
===============

Release 1.3 is commit ``bf1c12d``, tagged ``v1.3``, which holds the design of R16
(``112cbdb``) unchanged and adds the mask comparison of each cell's own layout, the proof
of the patched RTL against the final netlist, CI's lanes, the wrong copies of the registers
for the unit test, R16's records and rows and the README. None of these is an input of the
layouts or of the sign-off's configuration. A clone of ``f096ca1`` in an empty folder, with
``build/`` linked to a new empty cache folder, had built releases 1.0, 1.1 and 1.3 with
``make eco2-gds eco2-src``; it was then checked out at the tag, where ``make eco2-gds
eco2-src`` rebuilt nothing and the routed DEFs kept R16's sha256 sums (release 1.3
``652844ce16744884``). ``signoff run signoff/weser_rx_eco2.toml --release -j 14`` ran the
release bars on that build (71 minutes)::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  slack        39 of 39 items passed, 274 s
    PASS  frozen       11 of 11 items passed, 577 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  gatesim      16 of 16 items passed, 1941 s
    PASS  mutants      2 of 2 items passed, 2543 s
    PASS  power        4 of 4 items passed, 2582 s
    PASS  routing      6 of 6 items passed, 3632 s
    PASS  lvs          12 of 12 items passed, 4157 s
    PASS  rtl          7 of 7 items passed, 4236 s
            note: not a full proof: 756 of 17002 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 4244 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weser_rx_eco2: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure within its bound of the rows that R16 wrote into
``runs/signoff.csv``, so release 1.3 repeats from a clean checkout. The release run leaves
out the kit's extra DRC rules at this size; R16's whole run passed them. The rtl check left
756 compare points to random cycles, where R16 left 749, since the set that its solver
settles in its time varies. No release run of releases 1.0, 1.1 or 1.2 was repeated; their
layouts are bit for bit those of R07, R10 and R14 (R16).

``make eco2-masks`` at the tag, with the comparison of each cell's own layout, passed on the
same build::

    placed cells: 178804 before, 178804 after, 0 differ
    cell layouts: 62 compared, 0 differ
    layers changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
    MASKS PASS: only Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 may change, and the placed cells are equal

CI (``.ci/run`` on a clean clone of ``bf1c12d`` with an empty ``HOME``) passed 24 steps in
18 minutes 4 seconds while this release run shared the machine: 63 s for the patched copies,
then 1,020 s in the simulation lane and 995 s in the layout lane side by side.
