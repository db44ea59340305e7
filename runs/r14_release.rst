R14 release 1.2
===============

Release 1.2 is commit ``7a1fb65``, tagged ``v1.2``, which holds the design of R13
(``4513aeb``) unchanged and adds its records, the README, the tool list, the correlation
target's failure on a missing table, the grade's loop report at placement and the proof of
the patched RTL against the grade's synthesized netlist in CI. None of these is an input of
the layouts or of the sign-off. The tag was cloned into an empty folder with ``build/``
linked to a new empty cache folder, ``make g130-gds g130-design`` built releases 1.0 and 1.1
and the grade, whose routed DEF equals R13's (sha256), and ``signoff run
signoff/weser_rx_130.toml --release -j 14`` ran the release bars on that build (40 minutes
in all)::

    PASS  frozen       4 of 4 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 744 of 16996 compare points rest on 20000 random cycles
    PASS  goals        4 of 4 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS weser_rx_130: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure equal to the row that R13 wrote into
``runs/signoff.csv``, so the grade repeats exactly from a clean checkout. The release run
leaves out the kit's extra DRC rules at this size; R13's whole run passed them. The release
runs of releases 1.0 and 1.1 are R07 and R10 and were not repeated, since R13 rebuilt both
bit for bit.

CI (``.ci/run`` on a clean clone of ``adceedf``, whose code equals the tag's, with an empty
``HOME``) passed 17 steps in 16 minutes 27 seconds while R13's sign-off ran on the same
machine. The grade's steps took 75 s (``g130-equiv-synth``), 128 s (``g130-place``, with
releases 1.0 and 1.1 built first for the pins), 5 s, 4 s and 51 s (``g130-early``).
