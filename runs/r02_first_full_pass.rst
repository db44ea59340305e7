R02 first full pass to GDS and whole sign-off
=============================================

The design at ``FF_TAPS`` = 2 (RTL of commit ``f851e31``, flow of commit ``484d919``) was
taken through the clock tree, routing, fill and the GDS merge, and the whole sign-off ran
on it once (``signoff run signoff/weser_rx.toml``, 59 minutes at ``-j 8``). Every check
passed but ``record``, which failed because ``runs/signoff.csv`` did not exist yet::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 112 (control): rtl/eq_ring.sv:294: ... decide_valid stuck at 1
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for weser_rx: run once with --record
    SIGNOFF FAIL weser_rx (not signed off): 29 passed; failed: record

Two earlier partial runs on the same layout had found three faults, fixed before this run:
the clock trunk's buffers had the names of their nets, which the netlist reader refused
(``Cannot add cell \clk_trunk_0``), 42 inputs that the interface ignores were unlisted,
and the crossings had no entries. The trunk's instances and nets now have distinct names,
and the configuration lists the ignored inputs and the crossings with their reasons.

==========================  ==================  ===============================
figure                      result              limit
==========================  ==================  ===============================
setup, func slow            +0.676 ns           0
hold, func fast             +0.090 ns           0
setup, shift slow           +1.410 ns           0
clk insertion delay         2.00 ns (slow)      2.7 ns
clk skew                    0.162 ns            0.6 ns
IR drop                     0.063% (0.76 mV)    3%
power, workload             21.2 mW             none
router and DRC violations   0 and 0             0
placed cells                59,726              64,000
utilization                 55.15%              53% at the floorplan
slot drain                  1,654 cycles        2,000
coverage, lines/branches    98.7% / 97.5%       90%
==========================  ==================  ===============================

What the run did not check, as its notes say: the density rules, the inside of the kit's
macros, glitches and crossings in the equivalence proof (two clocks), and 807 of 16,999
compare points of the RTL check, which rest on 20,000 random cycles (the correlator's
shared multiplier).

Weaknesses seen on this layout and fixed in the flow afterwards: capture flops drifted up
to 532 um from their macro pins, 46 of 47 of ``u_slot_buf[0]`` behind a buffer, against
the plan's rule of a flop at each pin (setup still met by 0.62 ns); and two scan chains
ended on flops without a reset, so ``scan_out[1]`` and ``scan_out[7]`` were unknown after a
functional reset. The IR drop is small because the chip's TopMetal2 grid is assumed every
100 um over every TopMetal1 strap (465 feed points a rail); a sparser chip grid would
raise it.
