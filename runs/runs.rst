Runs
====

One row for each run that decided something. Timing is at the slow corner in ns: at
placement with ideal clocks, and from the sign-off command's extraction after routing.
Hold is the worst of all corners. Cell counts leave out fill and the macros. The record of
each run is in the file named in the first column.

=============================  =========  ========  =======  =======  ========  =====  =======  =========
run                            stage      cells     WNS      TNS      hold      over-  DRC      std-cell
                                                                                 flow             area um2
=============================  =========  ========  =======  =======  ========  =====  =======  =========
r01 trial, FF_TAPS 2           placement  57,777    +0.32    0        -0.59 i   n/a    n/a      n/a
r01 trial, FF_TAPS 3           placement  65,008    -0.19    -0.47    -0.58 i   n/a    n/a      n/a
r01 trial, FF_TAPS 4           placement  72,214    -0.40    -3.03    -0.59 i   n/a    n/a      n/a
r02 first full pass            sign-off   59,726    +0.676   0        +0.090    0      0        834,771
r03 capture flops at pins      sign-off   59,368    +0.757   0        +0.087    0      0        828,520
r05 closing, gating, grid      sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r07 release 1.0                sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r08 ECO 1, nearest chain       ECO, part  n/a       n/a      n/a      -0.047 p  0      n/a      n/a
r08 ECO 2, balanced chains     ECO, part  n/a       +0.745   0        -0.009 p  0      n/a      n/a
r08 ECO 3, hold margin         ECO, part  n/a       +0.744   0        -0.013 p  0      n/a      n/a
r08 ECO 4, clock levels        ECO, part  n/a       +0.744   0        +0.042 p  0      n/a      n/a
r08 ECO 5, untouched nets      ECO, part  n/a       +0.661   0        +0.041 p  0      n/a      n/a
r08 ECO 6, escaped names       ECO, part  57,721    +0.661   0        +0.063    0      n/a      830,135
r09 release 1.0 rebuilt        sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r09 release 1.1 ECO            sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r10 release 1.1                sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r11 grade 130 MHz, first run   sign-off   59,244    +0.188   0        +0.066    0      0        840,396
r12 grade, repair margins      timing     n/a       +0.221   0        +0.067    0      n/a      n/a
r13 release 1.0 rebuilt        sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r13 release 1.1 ECO rebuilt    sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r13 release 1.2 grade          sign-off   59,179    +0.221   0        +0.067    0      0        837,984
r14 release 1.2                sign-off   59,179    +0.221   0        +0.067    0      0        837,984
r15 ECO 2, first mapping       ECO, part  57,721    +0.661   0        +0.063    0      n/a      n/a
r15 ECO 2, loads within limit  ECO, part  57,721    +0.661   0        +0.063    0      n/a      830,135
r16 release 1.0 rebuilt        sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r16 release 1.3 ECO 2          sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r17 release 1.3                sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r18 release 1.0, side by side  sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r18 release 1.1, rtl failed    sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r18 release 1.2, rtl failed    sign-off   59,179    +0.221   0        +0.067    0      0        837,984
r18 release 1.3, rtl failed    sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r19 1.4 engine held, cut out   placement  n/a       -3.906   -233.5   -0.59 i   n/a    n/a      n/a
r19 1.4 engine held, square    placement  n/a       -8.708   -536.5   -0.59 i   n/a    n/a      n/a
r19 1.4 loop region, 0.72      placement  n/a       +0.094   0        -0.57 i   n/a    n/a      n/a
r19 1.4 routed                 flow       57,802    +0.51 f  0        +0.05 f   0      n/a      833,826
r20 1.4 closing, rtl failed    sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r21 1.0, all five levels       sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r21 1.1, rtl failed            sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r21 1.2, rtl failed            sign-off   59,179    +0.221   0        +0.067    0      0        837,984
r21 1.3                        sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r21 1.4, rtl failed            sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r22 release 1.4                sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r24 grade family, clean        sign-off   59,179    +0.221   0        +0.067    0      0        837,984
r25 release 1.5 ECO            ECO, part  57,794    +0.672   0        +0.060    0      n/a      833,826
r26 base family, 1.0, clean    sign-off   57,362    +0.667   0        +0.063    0      0        824,331
r26 1.1, clean                 sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r26 1.3, clean                 sign-off   57,721    +0.661   0        +0.063    0      0        830,135
r27 release 1.5, recorded      sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r28 compact family, 1.4        sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r28 1.5                        sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r29 release 1.5                sign-off   57,794    +0.672   0        +0.060    0      0        833,826
r30 release 1.6 ECO, map 5     ECO, part  57,794    -0.127   -0.127   +0.060    0      n/a      833,826
r30 release 1.6 ECO, map 6     ECO, part  57,794    +0.546   0        +0.060    0      n/a      833,826
r31 release 1.6, bound 56      sign-off   57,794    +0.546   0        +0.060    0      0        833,826
r32 release 1.6                sign-off   57,794    +0.546   0        +0.060    0      0        833,826
r33 release 1.7 ECO, map 1     flow       57,794    -5.158   n/a      +0.049    0      n/a      833,826
r33 release 1.7 ECO, map 5     ECO, part  57,794    +0.207   0        +0.060    0      n/a      833,826
r34 release 1.7                sign-off   57,794    +0.207   0        +0.060    0      0        833,826
r35 release 1.7                sign-off   57,794    +0.207   0        +0.060    0      0        833,826
=============================  =========  ========  =======  =======  ========  =====  =======  =========

The grade's rows (r11 to r14) are timed at its period of 7.692 ns, the others at 8.695 ns.
``timing``: the sign-off's timing checks alone (R12). ``flow`` and ``f``: the flow's own
timing after routing, with the kit's Liberty and the router's extraction (R19). ``i``: ideal clocks and no hold repair, so not a finding. ``p``: read while the new flops'
nets had no parasitics (R08), so not comparable. ``ECO, part``: the ECO of release 1.1 on
release 1.0's routed database, with some of the sign-off's checks (R08), or the ECO of
release 1.3 on release 1.1's (R15), or of release 1.5 on release 1.4's (R25), or of release 1.6 on release 1.5's with the
sign-off's slack check (R30), or of release 1.7 on release 1.6's with that check (R33); the overflow column then gives the ECO router's
violations. ``n/a``: the run did not reach
that stage or did not read that figure. At placement the design of R05 gives WNS +0.30 ns and TNS 0 in
the flow's own timing with ideal clocks. ``runs/signoff.csv`` holds
the figures of R05 (``weser_rx``), of R09's ECO (``weser_rx_eco1``), of R13's grade
(``weser_rx_130``), of R16's ECO of release 1.3 (``weser_rx_eco2``), of R20's release
1.4 (``weser_rx_compact``), of R27's release 1.5 (``weser_rx_compact_eco1``), of R31's release
1.6 (``weser_rx_compact_eco2``) and of R34's release 1.7 (``weser_rx_compact_eco3``) that the
sign-off command compares on later runs; the command wrote it.
R04 checked the project's own scripts and R06 read the hand-off views of R05's layout, so
neither adds a row.
