R10 release 1.1
===============

Release 1.1 is commit ``e931add``, tagged ``v1.1``, which holds the design of R09
(``4aca25b``) unchanged and adds its records, the README, a CI step that proves the patched
RTL equal to its synthesized netlist, and the equivalence recipe's choice of synthesis
stages that this step needs. None of these is an input of the layouts or of the sign-off.
The tag was cloned into an empty folder with ``build/`` linked to a new empty cache folder,
``make eco-gds eco-src`` built release 1.0 and its ECO (3 minutes), and
``signoff run signoff/weser_rx_eco1.toml --release -j 8`` ran the release bars on that build
(36 minutes)::

    PASS  frozen       7 of 7 items passed
    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 1942 s
    PASS  drc          3 of 3 items passed, 2062 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 747 of 16996 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS weser_rx_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check found every figure equal to the row that R09 wrote into
``runs/signoff.csv``, so the ECO repeats exactly from a clean checkout. The release run
leaves out the kit's extra DRC rules at this size; R09's whole run passed them. Release
1.0's release run is R07 and was not repeated.

CI (``.ci/run`` on a clean clone of ``e931add`` with an empty ``HOME``) passed 11 steps in
11 minutes 25 seconds, with ``eco-bench`` (the patches applied, the patched design's lock,
design, bench, coverage and mutant checks) taking 244 s.

The four-state reset run on the ECO's netlist was also given the release 1.0 ID
(``make x-check GATE_NETLIST=build/eco/9_eco.v X_CHECK_ID=57520001``) and failed on the
ID read, as it must.
