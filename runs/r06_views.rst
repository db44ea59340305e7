R06 hand-off views of the closing layout
========================================

The views of R05's layout (commit ``2c92e97``) were built by ``make views`` in that run, and
``make read-views`` read each of them back as chip integration reads it, against the
floorplan, the limits and the plan's timing budgets. It ended ``views: 154 passed, 0
failed``. The figures below are from that reading and from the views themselves.

Changes
-------

The views as they stood had four faults. The constraints file was the whole functional
session as the router writes it: the crossing exceptions between ``clk`` and ``pclk``, the
port drivers (``sg13g2_buf_8`` on ``clk`` and ``pclk`` among them), 74 loads and the
derates, with no reasons and no shift mode. The abstract obstructed the whole die on Metal1
to Metal5 and on TopMetal1, over all 244 pin shapes. The Liberty area was the sum of the
cells (3,182,515 um2, against a die of 3,598,703 um2) and the models had no leakage. Three
identical SPEF files were written, one for each corner, and only the integration netlist
was delivered, as a copy of ``8_final.v``.

Each mode's constraints are now written in a session of their own, with all three corners
loaded so that the reference registers of the port budgets sit nearest the mean arrival at
every corner. Only clocks, case analysis, port delays and exceptions that name nothing but
ports are kept, each case analysis and exception under the project's own comment from
``constraints/``. The block session writes the abstract, replaces its obstructions by the
die less each pin and its layer's spacing, writes both netlists from the database, and
extracts the one SPEF that the timing sessions then read. Each corner's model is written
from ``constraints/func.sdc`` without port drivers, and its area and leakage are set from
the die and the session's power report.

=============================  ====================================  ====================================
view                           before                                after
=============================  ====================================  ====================================
abstract obstructions          die on Metal1 to TopMetal1,           die less pins and spacing: 1 rect on
                               all 244 pin shapes covered            Metal1, 4, 5, 221 on Metal2, 74 on
                                                                     Metal3, 190 on TopMetal1, none over
                                                                     a pin
constraints                    ``weser_rx.sdc``, functional only,    ``weser_rx_func.sdc`` and
                               6 exceptions, drivers, loads,         ``weser_rx_shift.sdc``, 2 exceptions
                               derates                               at the ports with reasons
Liberty area (um2)             3,182,515                             3,598,703 (the die)
Liberty leakage (uW)           none                                  63.72, 13.20, 30.22 (slow, typical,
                                                                     fast)
parasitics                     three identical corner files          ``weser_rx.spef`` for every corner
netlists                       ``weser_rx.v``                        ``weser_rx.v`` and ``weser_rx_pg.v``
=============================  ====================================  ====================================

Readings
--------

Abstract. The size is the die's and every signal pin stands on its edge and layer. The
supply pins are the nine VDD and nine VSS straps on TopMetal1, nothing of the block lies on
TopMetal2, and the obstructions cover Metal1 to TopMetal1 except at the pins::

    PASS: SIZE 2398.08 BY 1500.66, die 2398.08 x 1500.66
    PASS: 181 of 181 signal pins on their edge and layer (west 39 on Metal3, east 32 on Metal3, south 110 on Metal2)
    PASS: clk 6.3 um from the southwest corner (20 allowed)
    PASS: VDD: 9 upright straps on ['TopMetal1']
    PASS: nothing of the block on TopMetal2
    PASS: Metal2: 221 obstructions leave 0.000 um2 open away from its 110 pin shapes, 0 pin shapes covered

Timing models. Each model is read at 0.1 ns on every input and clock pin and at the
budgets' loads on the outputs. The models count from the clock pin and the budgets from the
mean arrival at the registers, which lies between the earliest and latest insertion, so
each figure is read on its unfavourable side: setup plus the latest insertion, and
clock-to-output less the earliest. Slow corner, against the plan's inside figures:

============================================  ==================  ==========
reading at the slow corner                    model               inside
============================================  ==================  ==========
``s_axis_*`` setup + latest insertion         2.844 ns            4.934 ns
``s_axis_tready`` clock-to-output             0.936 ns            4.934 ns
``m_axis_tready`` setup + latest insertion    3.014 ns            3.634 ns
``m_axis_*`` clock-to-output                  1.679 ns            3.634 ns
``irq`` clock-to-output                       1.844 ns            4.134 ns
APB inputs setup + latest insertion           1.544 ns            10.400 ns
APB outputs clock-to-output                   1.348 ns            10.400 ns
``scan_in[6:0]`` setup + latest insertion     1.225 ns            5.826 ns
``scan_out[6:0]`` clock-to-output             1.428 ns            5.826 ns
``clk`` capacitance                           0.0226 pF
``clk`` insertion, earliest to latest         1.706 to 2.023 ns
``pclk`` capacitance                          0.0313 pF
``pclk`` insertion, earliest to latest        0.581 to 0.658 ns
area                                          3,598,703 um2
leakage                                       65.26 uW
============================================  ==================  ==========

The other outputs and corners, and the hold side of every port (at least 0.05 ns), are printed by
``make read-views``. The fast model has fast delays: clock-to-output falls from slow to
typical to fast on every output. The 42 inputs without a check arc are the unread inputs
that the sign-off configuration lists.

Constraints. Both modes create ``clk`` and ``pclk`` with the limits' periods and
uncertainties, hold ``scan_en`` and ``test_mode`` with a reason, give every port a budget
at least as tight as the limits, and keep only the reset bound and its missing hold check
as exceptions. They carry no drivers, loads or derates::

    PASS: clock clk: period 8.695 ns (limit 8.695), uncertainty setup 0.261 hold 0.05
    PASS: every budget at least as tight as the limits
    PASS: 2 exceptions, all at the ports and each under a comment
    PASS: no drivers, loads or derates

Parasitics. One file, ``weser_rx.spef``, serves all three corners, since the kit has one
extraction model. Its ports are the abstract's signal pins, and every net with two pins or
more is extracted.

Netlists and GDS. ``weser_rx.v`` and ``weser_rx_pg.v`` hold the same instances and the
abstract's ports, and only the second has ``VDD`` and ``VSS``. The GDS has one top cell
with the die's extent, no shape on TopMetal2, and the eight SRAMs placed with their
layouts.

The reading script
------------------

``scripts/read_views.py`` takes its expectations from ``flow/settings.tcl`` (the frozen die)
and ``signoff/`` (clocks, port budgets, loads and unread inputs), and exits 1 on any failed
reading or missing view. It was seen to fail on four bad inputs, each made in a scratch
folder under ``build/`` that is not kept:

============================================  ===================================================
bad input                                     result
============================================  ===================================================
views without ``weser_rx_fast.lib``           2 failures, exit 1
fast view replaced by the slow one, renamed   clock-to-output ordered on 0 of 74 outputs, ``clk``
to the fast corner                            and ``pclk`` insertion not ordered, exit 1
functional constraints replaced by the        ``scan_en`` and ``test_mode`` without reasons, 6
former ``weser_rx.sdc``                       exceptions not all at the ports, drivers, loads and
                                              derates present, exit 1
the views as they were before these changes   obstructions over 244 pin shapes, 8 missing views,
                                              11 failures, exit 1
============================================  ===================================================

Not checked
-----------

* The abstract was not tried at a top, so no chip router has shown that it reaches the pins
  through openings as wide as each layer's minimum spacing.
* The timing models cover functional mode only. Shift mode has constraints but no model.
* The SPEF is the router's extraction with the kit's one model. The sign-off extracts its
  own at each corner's RC spread, which the models do not carry.
* The reference registers of the port budgets in the constraints are inner pins, which a
  chip that times the block by its model cannot resolve. The file's comments give the mean
  arrival at each corner instead.
* The readings use one table point of each arc, and the insertion range in place of the
  mean.
* ``weser_rx_pg.v`` was not run through LVS here (the sign-off's LVS reads the database),
  and the GDS was read only at its top.
