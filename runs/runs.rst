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
r02 first full pass            sign-off   59,741    +0.664   0        +0.094    0      R02_DRC  834,771
=============================  =========  ========  =======  =======  ========  =====  =======  =========

``i``: ideal clocks and no hold repair, so not a finding. ``n/a``: the run did not reach
that stage.
