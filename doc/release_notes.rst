Release notes
=============

Weser-RX is released as levels of one design. Release 1.0 is the block itself, and each
later release is an ECO on a released layout, a new layout of a released function, or both.
Each release is named by its commit, since the repository holds no tags, and has a sign-off
configuration of its own in ``signoff/``. The specification of each later release is the
plan's section of the same name, and what each changes for the chip is in the integration notes
(``doc/integration.rst``).

Release 1.0
-----------

Release 1.0 is commit ``3159b69``, the block at 115 MHz with ``ID`` 0x5752_0001. Its figures
come from run R05, the whole sign-off of the layout built from commit ``2c92e97`` on a clean
checkout (``runs/r05_closing.rst``). R07 rebuilt it from a clean checkout of the release and
repeated R05's figures exactly, and both ``make signoff`` and the release run ended in
SIGNOFF PASS with the project's own checks passing (``runs/r07_release.rst``). R09 repeated
the figures too, and R13, R16, R18 and R21 gave SIGNOFF PASS again. The configuration is
``signoff/weser_rx.toml``, and the release run is::

    signoff run signoff/weser_rx.toml --release

Its RTL and design description are unchanged since. The constraints now take the core period
from one variable and the Makefile builds each layout by one rule set, and with both ``make``
still rebuilds the routed databases of releases 1.0 and 1.1 bit for bit, as R09 and R13 did.
Its open items are those of every release, listed at the end.

CI runs the model's tests, every unit testbench, the sign-off command's lock, design, bench,
coverage and mutant checks, every testbench run at ``FF_TAPS`` 2, 3 and 4, the flow through
placement with the floorplan check and the loop report, the equivalence of the placed
netlist with the RTL (``make equiv``) and the early sign-off of the placed design.

Equivalence. ``make equiv-synth`` proves the synthesized netlist equal to the RTL, and
``make equiv`` the placed netlist, with scan, port buffers and the first repair but before
the clock tree: 2,389 compare points, all proved, with the eight macros compared at their
pins. The sign-off's ``equiv`` check proves the routed netlist equal to the synthesized one,
so the routed netlist is proved equal to the RTL through the synthesized netlist. The
sign-off's ``rtl`` check compares the routed netlist with the RTL directly and leaves points
in multipliers and ECC trees to 20,000 random cycles: 744 of 16,915 in R05, R07 and R09, and
740 in another rebuild, since the set that its solver settles in its time varies.

Release 1.1
-----------

Release 1.1 is commit ``e931add``. It adds ``ERASED_LAST`` at 0x01C, which names the
carriers erased in the last drain, and raises the revision in ``ID`` to 2
(``doc/interface.rst``). It is an ECO on the signed-off layout of release 1.0, with a set of
spare cells for the next fix. Its figures come from run R09, the whole sign-off of its ECO
layout built from commit ``4aca25b`` on a clean checkout (``runs/r09_eco_closing.rst``). Its
release run R10 repeated every recorded figure, R13 signed it off again, and R18 and R21
passed every check but rtl (see the sign-off of every level below).

The RTL, testbench and model changes are the patches in ``eco/``, which ``make`` applies to a
copy of the tree under ``build/eco/src``, and ``rtl/``, ``tb/`` and ``model/`` stay those of
release 1.0. The ECO (``flow/eco_*.tcl``, the plan's section on release 1.1) starts from
release 1.0's routed database, takes in the new cones of the changed registers, removes the
dead read logic, places the new cells and ten spare groups with every released cell locked,
stitches the new flops into the scan chains, and routes and repairs only the changed nets.
Its configuration, ``signoff/weser_rx_eco1.toml``, holds the same limits and a frozen table
against release 1.0's layout. The release run is::

    signoff run signoff/weser_rx_eco1.toml --release

``make signoff`` builds release 1.0 from synthesis to GDS and then the ECO on it, writes the
hand-off views of both (under ``build/flow/views`` and ``build/eco/views``: GDS, LEF, Liberty
for the slow, typical and fast corners, the netlist with and without supplies, one SPEF for
every corner, and the constraints of each mode), reads them back, runs the whole sign-off on
both configurations and then the project's own checks on both layouts. Release 1.1's
abstract equals release 1.0's line for line. ``make views`` builds only the views. The
integration notes say what the chip must provide and what release 1.1 changes for it.

.. image:: layout.png
   :width: 640
   :alt: placed cells of weser_rx by unit, with the macros named and the cells of release 1.1 marked

The routed layout of release 1.1 from run R09, with the wiring hidden and the standard cells
coloured by unit. The six slot buffers stand in pairs at the northwest, northeast and
southeast corners, the filter history by the west pins and the engine state at the south,
and the equalizer in the centre around the region that holds its decision loop and LMS ring.
The cells that the ECO added are black and the ten spare groups magenta.

In CI the patches are applied, and the sign-off command's lock, design, bench, coverage and
mutant checks run on the patched design, with its unit tests and the proof of the patched
RTL against its synthesized netlist. ``make eco-unit`` runs every unit testbench that reads
an RTL file changed by the patches, with its vectors made in the copy by the patched
generator, and the testbench in ``tests/unit/erased_last``, which reads ``ERASED_LAST`` in the
cycle of each update and the cycle after it. It prints a line for each test.

Equivalence. ``make eco-equiv-synth`` proves the patched RTL equal to its synthesized
netlist (2,395 compare points), the sign-off's ``equiv`` check proves the ECO's routed netlist
equal to that netlist, and its ``rtl`` check leaves 747 of 16,996 points (R09) to random
cycles.

Open items:

* The testbench shows at the ports that a read of ``ERASED_LAST`` that meets its update
  returns one whole word, old or new, but not which core cycle met the update. That cycle is
  checked only at the registers, by the unit test of ``ERASED_LAST``, which takes it from the
  RTL's pipeline because the interface names it only by the handshake. The patched design is
  simulated at ``FF_TAPS`` 2 only.
* In release 1.1's patched copy the err_bank unit testbench leaves the new inputs of
  ``regs`` unconnected and reads ``ERASED_LAST`` only at reset, so it passed six of the seven
  wrong copies of ``regs`` that the new ``ERASED_LAST`` test caught. Release 1.3's copy mends
  both (design review I3), and release 1.1's copy stays as it was.
* The flow times hold with the kit's newer Liberty, whose flop clock-to-output is longer
  than the sign-off's, so the ECO gives the registers that it rewired 0.1 ns more hold
  margin in repair (``runs/r08_eco_development.rst``).
* The 20 spare flops have their clocks tied off and are on no scan chain until a fix uses
  them. Release 1.3 uses two of them.

Release 1.2
-----------

Release 1.2 is commit ``7a1fb65``, a 130 MHz grade of release 1.1. The commits after it add
the release run's record (R14) and correct the README, whose line naming this commit read
wrongly in the release commit. Its figures come from run R13, the whole sign-off of the
grade's layout built from commit ``4513aeb`` on a clean checkout
(``runs/r13_grade_closing.rst``), and its release run R14 repeated every recorded figure. R18 and R21 passed every check
but rtl.

The release builds release 1.1's function (``rtl/`` with the patches in ``eco/``, unchanged,
so ``ID`` still reads 0x5752_0002) as a new layout whose core clock runs at 130 MHz
(7.692 ns), inside the frozen outline and with release 1.1's pins, so that the chip can place
either layout in the same spot. Only the implementation differs: synthesis and layout at the
grade's period (``CORE_PERIOD``, from which the constraints derive every bound), the pins
copied from release 1.1's final DEF, repair margins set from the correlation of the flow's
slack with the sign-off's (``runs/r12_grade_correlation.rst``), and a repair stage on the
routed database. The floorplan, macro places, engine region and grid are release 1.0's,
since no path or congestion called for a change (``runs/r11_grade_first_run.rst``, the
plan's section on release 1.2). Its configuration, ``signoff/weser_rx_130.toml``, includes
the grade's locked limits and keeps the ports, pins, pin order and outline of release 1.1's
final layout. The release run is::

    signoff run signoff/weser_rx_130.toml --release

The grade is built in ``build/g130`` after releases 1.0 and 1.1, and its views are written
into ``build/g130/views`` and read back against the grade's limits and release 1.1's
abstract, whose size, pins and obstructions the grade's equals (only antenna figures
differ). At release 1.2, ``make signoff`` over its three levels took about three and a half
hours, most of it in the three sign-off runs' DRC. The integration notes
say what the grade changes for the chip.

.. image:: ../runs/r13_layout.png
   :width: 640
   :alt: placed cells of the 130 MHz grade by unit, with the macros named

The grade's routed layout from run R13, drawn as the picture of release 1.1.

In CI the patched RTL is proved equal to the grade's synthesized netlist, and the grade is
built through placement (after releases 1.0 and 1.1, whose final DEF gives its pins) with its
floorplan check, its loop report and its early sign-off.

Equivalence. ``make g130-equiv-synth`` proves the patched RTL equal to the grade's own
synthesized netlist (2,395 compare points), the sign-off's ``equiv`` check proves the grade's
routed netlist equal to that netlist, and its ``rtl`` check leaves 744 of 16,996 points (R13)
to random cycles.

Open items:

* Release 1.2 has no spare cells. Release 1.1's set, added at placement, cost the grade's
  ready path about 0.2 ns in a scratch build, and adding them after routing is not done.
* The first limits are the ready path from ``m_axis_tready`` (+0.221 ns at the sign-off) and
  the 512 x 64 reads (+0.234 ns). A faster grade would need the RTL change that the plan
  names.
* The loop report reads the grade's ready path up to 0.05 ns lower than the sign-off, since
  it times the slow corner alone and works out the budget's mean clock arrival for itself.
* The flow's and the sign-off's slack were compared on the worst paths of the sign-off's
  reports and on the flow's worst paths between registers (R12), not on every path, and no
  macro pin was among those endpoints. There the flow read every path slower than the
  sign-off, on hold as well as setup.

Release 1.3
-----------

Release 1.3 is commit ``bf1c12d``. The commits after it add the release run's record (R17)
and the README's line naming it. Its figures come from run R16, the whole sign-off of its
ECO layout built from commit ``112cbdb`` on a clean checkout (``make signoff`` in parts,
``runs/r16_eco2_closing.rst``), whose design equals the release's. R16 gave SIGNOFF PASS for
releases 1.0 and 1.3 with every own check. Release 1.3 passed again in its release run R17, on
a clean checkout of the release commit, and in R21. R18 passed every check but rtl.

It tells the firmware when a slot drain misses the decoder's window of 2,000 cycles.
``STATUS`` bit 2 is 1 exactly while ``DRAIN_MAX`` holds a figure above 2,000 and sets at the
edge at which ``DRAIN_MAX`` takes that figure. A write to ``DRAIN_MAX`` with a ``pstrb`` bit
set or a core reset clears it, ``irq`` is also high while it is set, and ``ID`` and the low word of
``vendor_n_imp_id`` read 0x5752_0003 (``doc/interface.rst``). The RTL, testbench and unit test
changes are the patches ``eco/drain_window_*.patch``, which ``make`` applies after release
1.1's to a copy of the tree under ``build/eco2/src``. ``rtl/``, ``tb/``, ``model/`` and
release 1.1's patches stay as they are.

The chip has taken release 1.1's base layers, so the change is a metal-only ECO on release
1.1's routed database (the plan's release 1.3 section). ``make eco2-map`` maps the changed
cones onto release 1.1's spare cells, synthesized in the spare set's nine types alone and
placed on the nearest free spare of each type, and writes the mapping as a table
(``build/eco2/map/map.rst``, copied into the plan). ``flow/eco2_edit.tcl``,
``eco2_route.tcl`` and ``eco2_final.tcl`` rewire the spares, route again only the 65 nets
whose pins changed, and write the netlist that the sign-off's ``equiv`` takes. The change
uses 23 of the 140 spare gates and 2 of the 20 spare flops. No cell is added, removed, moved
or resized, and only Metal1 to Metal5 and Via1 to Via4 change (``make eco2-masks``). Its
configuration, ``signoff/weser_rx_eco2.toml``, includes the locked limits and a frozen table
against release 1.1's final layout (base layers, ports, pins, pin order, outline, clock tree
but the two used spare flops, and TopVia1 to TopMetal2). Release 1.2 has no spare cells and
does not carry the change.

The sign-off writes release 1.3's views under ``build/eco2/views`` (its abstract equals
release 1.1's line for line), and its own checks include scan shift through release 1.3's
chains (chains 3 and 4 now hold 693 flops), the four-state reset run with ``ID`` 0x5752_0003
and the mask comparison. The release run is::

    signoff run signoff/weser_rx_eco2.toml --release

.. image:: ../runs/r16_layout.png
   :width: 640
   :alt: placed cells of release 1.3 by unit, with the macros named and the used spares marked

Release 1.3's routed layout from run R16, drawn as the picture of release 1.1, with the 25
used spares black. Most stand in the two groups over the registers (the teal block at the
southwest), the rest in the error bank's groups and one sequencer group.

In CI the patches are applied and the unit tests run in the patched copy (``make
eco2-unit``), with the drain-window unit test on eleven wrong copies of the patched
registers (``make eco2-unit-wrong``, each of which must fail it). CI also runs the sign-off
command's lock, design, bench, coverage and mutant checks on the patched design (``make
eco2-bench``), proves the patched RTL equal to its synthesized netlist (``make
eco2-equiv-synth``) and to its routed netlist (``make eco2-equiv-final``), and runs the early
sign-off of the ECO's edited database (``make eco2-early``).

Equivalence. ``make eco2-equiv-synth`` proves the patched RTL equal to its synthesized
netlist, and ``make eco2-equiv-final`` proves it equal to release 1.3's routed netlist itself,
with release 1.0's synthesis hints (2,395 compare points, all proved). The sign-off's
``equiv`` check has that routed netlist as its synthesized netlist too, so it compares the
netlist with itself. Its ``rtl`` check leaves 749 of 17,002 points (R16) to random cycles.

Open items:

* A drain whose last beat's handshake falls in the cycle in which the next frame's last
  ``s_axis_tlast`` is accepted leaves a ``DRAIN_MAX`` figure of 0, as it has since release
  1.0, so such a drain of 2,001 cycles does not set ``STATUS`` bit 2 (design review I2). The
  drain-window unit test keeps it as a listed miss. Its 634 failing checks are counted and
  printed apart, and the test passes on the rest. Releases 1.0 to 1.4 keep this count, and
  release 1.5 mends it.
* The testbench checks the setting edge at the ports through ``irq``, in the cycle after the
  last beat's handshake and after the edge. Which cycle an access meets is checked only by
  the unit tests, which drive the core access port. The drain-window cases log the error
  records without signalling, so ``irq`` with a signalling record and the flag at once is not
  driven there, and a ``DRAIN_MAX`` write with no byte strobe is not driven at the ports. The
  patched design is simulated at ``FF_TAPS`` 2 only.
* The ``drain_long`` flop takes its clock from a leaf 326 um away, since the nearer leaves
  already drive eight sinks (design review I4). Its paths leave +0.23 ns of hold or more.
* The change uses 23 of the 140 spare gates and 2 of the 20 spare flops, 18 of them from the
  two groups over the registers, so a later fix in the register block would draw on the
  error bank's groups.
* Run R15's first try was judged in a session whose folder was lost. Its failure was shown
  again on a clean clone of its commit, and some of its other figures come from that
  session's notes (``runs/r15_eco2_development.rst``).

Release 1.4
-----------

Release 1.4 is commit ``ec569f3``, the slice for the chip's second floorplan, which reserves
at most 2.78 mm2 for it. It is release 1.3's function (the RTL of release 1.0 with the
patches of releases 1.1 and 1.3, ``ID`` 0x5752_0003, no RTL change) laid out again at
115 MHz in a die of 2,091.36 x 1,304.10 um (2.727 mm2). The die is sized at 70% starting
utilization of the synthesized netlist's cells and macros, by the same rule as release
1.0's 53%, and its outline target is the chip's reservation at width 1.6 x height.

Its figures come from run R20, the whole sign-off of its layout built from commit
``9489a3b`` on a clean checkout (``runs/r20_compact_closing.rst``), which failed on its rtl
check alone. That check passed when run again alone on R20's build (513 s). Release 1.4 is
signed off by its release run R22 (``runs/r22_release.rst``) on a clean checkout of
``ec569f3``::

    signoff run signoff/weser_rx_compact.toml --release

which ended in ``SIGNOFF PASS weser_rx_compact: 31 passed``, with every figure equal to R20's
rows in ``runs/signoff.csv``. Its layout is that of the later commits. The whole sign-off
runs R20 and R21 passed every check but rtl, and its own checks all passed in both.

Its settings are ``flow/compact.tcl``, read by the same flow and floorplan scripts as the
other layouts, and it is built in ``build/compact`` from release 1.3's synthesized netlist,
which ``make eco2-equiv-synth`` proves equal to the patched RTL. Its configuration is
``signoff/weser_rx_compact.toml``, which includes the locked limits with the ceiling on
``die_area_um2`` and keeps release 1.3's ports and pin order. The plan's release 1.4 section
derives the outline, the regions and their areas, the density, the pins, the clock trunk,
the grid and feed model, and the spare set, and the integration notes say what the chip gets.

* Floorplan. Release 1.0's arrangement and data flow stand in the smaller core, every
  position derived from the core's corners. The pins are mapped from release 1.3's onto the
  same edges in the same order, and the TopMetal1 straps stand in seven slices of the new
  core.
* Placement (R19). Holding the whole engine in a region drew the ring's paths to the
  region's edges (-3.9 and -8.7 ns at placement). Release 1.0's region for the loop and ring
  registers with a placement density of 0.72 met timing (+0.09 ns), the engine filling the
  middle column and the west part of the gap between pairs 1 and 2 as planned, and the first
  global route had no overflow (``runs/r19_congestion.png``).
* Spare cells. Release 1.1's ten groups are designed in after global placement, their flops
  on the clock tree and the scan chains with the reset of a nearby register and ``scan_en``,
  and only ``D`` tied low (design review C2). Against the same layout without them (``make
  compact-spare-cost``) they cost 66 more clock buffers and 0.14 ns of the flow's worst
  setup, and the workload's clock power is compared in R19 and R20.

The layout picture at the top of the README is release 1.4's (``runs/r20_layout.png``), with
the ten spare groups black.

In CI the derivative is built through placement from release 1.3's synthesized netlist,
which that release's proof covers, and CI runs its floorplan check (utilization, keep-outs,
pin sides, macro orientation, chains, routing layers), its loop report with the span limits
and its early sign-off.

Open items:

* The plan's release 1.4 section was written after R19's first placements, which it cites,
  not before the first layout.
* The views carry a SPEF for each corner made by scaling the router's extraction's
  capacitance as the sign-off scales its nominal extraction (0.88, 1.00, 1.12). The kit has
  one extraction model, so no corner has an extraction of its own.
* The first global route used more than the adjusted capacity on 574 gcell edges (2,004
  tracks, no overflow), at the mouths of pair 1's and pair 2's pin channels. The router
  routed them clean, and no change was made for them.
* The spare flops are on the clock tree and the chains. Against the same layout without
  them the tree has 66 more clock buffers and the flow's worst setup is 0.14 ns lower (R19).

Release 1.5
-----------

Release 1.5 is commit ``b7613ca``, signed off by its release run R29 (SIGNOFF PASS, 30
checks, every figure within R27's recorded rows). It is a metal-only ECO of release 1.4 on
its spare cells, so the chip keeps release 1.4's base layers. It mends the count of an
overtaken drain. An ``s_axis_tlast`` handshake that meets a running drain no longer restarts
the count, the restart is deferred to the drain's end, and the drain's whole figure goes to
``DRAIN_MAX``, ``STATUS`` bit 2 and ``irq``. ``ID`` and the low word of ``vendor_n_imp_id``
read 0x5752_0004. The behaviour is specified in ``doc/interface.rst`` ("Overtaken drain
(release 1.5)"). The RTL change is the patch ``eco/overtaken_drain_rtl.patch``, applied
after those of releases 1.1 and 1.3 to a copy of the tree under ``build/compact_eco1/src``,
with the unit-test and bench patches ``eco/overtaken_drain_unit.patch`` and
``eco/overtaken_drain_bench.patch``. Its sign-off level is ``weser_rx_compact_eco1``.

==============================  ==========================================================
item                            release 1.5
==============================  ==========================================================
patched RTL against synthesis   EQUIVALENT (``make compact-eco-equiv-synth``), 4,912 flops
patched RTL against the layout  EQUIVALENT (``make compact-eco-equiv-final``, R25)
unit tests                      drain window 365,352 checks, the engine 6,945, err_bank
                                2,083, ``ERASED_LAST`` 323, all passed; the 634 checks of
                                release 1.3's listed miss pass as ordinary ones
wrong copies                    18 caught, 0 missed (``make compact-eco-unit-wrong``)
bench, coverage, mutants        passed, 19 of 20 mutants caught (the survivor of release
                                1.0), 70 overtaking handshakes in the ``regs`` case
mapping onto the spares         14 of 140 spare gates, 1 of 20 spare flops, every touched
                                net within 8 loads (the plan's release 1.5 section)
cells changed, nets rerouted    0 added, removed, moved or resized; 34 nets (bound 34)
masks changed                   Metal1 to Metal5 and Via1 to Via4 (``make
                                compact-eco-masks``)
sign-off runs                   SIGNOFF PASS in R27, in the compact family's R28 and in the
                                release run R29
worst setup and hold            +0.672 ns, +0.060 ns (R27)
new paths, setup and hold       +1.017 ns, +0.26 ns
==============================  ==========================================================

The used spare flop keeps its name, ``spare_registers_0_14``. The unit tests drive what the
bench cannot reach at the ports: a handshake in a drain's ``drain_start`` cycle or while the
sequencer finishes a writeback after ``frame_end``, and a core reset or a ``DRAIN_MAX``
write in the cycle of the deferred restart. A flag that is never cleared
(``deferred_never_cleared``) is caught only by two such unit-test stimuli, a handshake in
the ``drain_start`` cycle and a drain with no handshake of its own, and not at the ports.
The bench counts a handshake as overtaking while an earlier frame waits for its last beat,
which holds only once that drain has started; its generated cases send the next frame only
after the earlier drain's first beats.

In CI the three releases' patches are applied, the patched RTL is proved equal to its
synthesized netlist, the unit tests run in the patched copy and on its 18 wrong copies, the
early sign-off reads the synthesized netlist with release 1.5's constraints, and the bench,
coverage and mutant checks run on the patched copy (``make compact-eco-equiv-synth
compact-eco-unit compact-eco-unit-wrong compact-eco-early-synth compact-eco-bench``). CI
does not build release 1.5's layout.

The ECO starts from release 1.4's routed database as ``make`` builds it. On each of the two
machines that replaced the earlier one on 2026-12-22, ``make eco-gds compact-gds`` rebuilt
the routed DEFs of releases 1.0, 1.1 and 1.4 bit for bit (sha256 beginning
``ecc260c12e671109``, ``b8127185f905e976`` and ``1865d00cc8095c7e``), so release 1.5 starts
from the database that R22 signed off.

Release 1.6
-----------

Release 1.6 is commit ``835c59f``, signed off by its release run R32 (SIGNOFF PASS, 30
checks, every figure within R31's recorded rows). It is a metal-only ECO of release 1.5 on the spare cells that release 1.5 left, so the chip keeps
release 1.4's base layers. It mends two faults of the slot writer. A beat that writes word
137 and carries ``s_axis_tlast`` no longer leaves its stream's mark set into the next frame,
where the carrier was never correlated and its burst was erased with ``NO_TIMING``. A
carrier's burst is pending until the engine forms its last beat, when the erased flag is
fixed, instead of until the cycle after that beat's handshake, so a write in between no
longer logs ``OVERRUN`` and raises ``irq`` for a burst that leaves unflagged. ``ID`` and the
low word of ``vendor_n_imp_id`` read 0x5752_0005. The behaviour is specified in
``doc/interface.rst`` ("Overrun window (release 1.6)" and "Word 137 (release 1.6)"). The RTL
change is the patch ``eco/writer_flags_rtl.patch``, applied after those of releases 1.1, 1.3
and 1.5 to a copy of the tree under ``build/compact_eco2/src``, with the bench and unit-test
patches ``eco/writer_flags_bench.patch`` and ``eco/writer_flags_unit.patch``. Its sign-off
level is ``weser_rx_compact_eco2``.

==============================  ==========================================================
item                            release 1.6
==============================  ==========================================================
patched RTL against synthesis   EQUIVALENT (``make compact-eco2-equiv-synth``), 4,912 flops
patched RTL against the layout  EQUIVALENT (``make compact-eco2-equiv-final``, R30)
unit tests                      slot writer 455,699 checks, drain window 365,352, the engine
                                6,945, err_bank 2,083, ``ERASED_LAST`` 323, slot port 1,
                                all passed
wrong copy                      release 1.5's slot writer with its port renamed fails 3,631
                                of the slot writer's checks (``make compact-eco2-unit-wrong``)
bench, coverage, mutants        passed at ``FF_TAPS`` 2, 3 and 4, 30 of 30 mutants and 19
                                of 20 control mutants caught (the survivor of release 1.0)
new bench cases                 ``mark_pair``, ``mark_late``, ``mark_apart``, ``held``,
                                ``free 1`` and ``free 2`` fail on release 1.5's RTL and pass
                                on release 1.6's; ``held early``, ``free 0`` and ``free 3``
                                guard the window's edges and pass on both
mapping onto the spares         23 of the 126 spare gates left by release 1.5, no spare
                                flop, every touched net within 8 loads
cells changed, nets rerouted    0 added, removed, moved or resized; 58 nets (bound 58),
                                56 whose pins change and 2 that the router moved aside
masks changed                   Metal1 to Metal5 and Via1 to Via4 (``make
                                compact-eco2-masks``)
sign-off runs                   R31: every check passed and the goal of rerouted nets
                                failed at 58 against a bound of 56, which missed 2 nets that
                                the router moved aside; bound corrected to 58; SIGNOFF PASS
                                in the release run R32
worst setup and hold            +0.546 ns, +0.060 ns (R31)
new paths, setup and hold       +0.546 ns (the design's worst), hold unchanged (R30)
==============================  ==========================================================

The bench reaches rule A with both streams, one stream and a late frame ending on sample
283, and rule B with a stall after the last beat is offered and with sample 17 of the next
frame written one cycle before, in and after the cycle in which the last beat is formed. It
does not reach at the ports a delivered stream's write after the last beat is formed, since
that stream's next frame makes the correlator skip the carrier during the held drain and the
next burst is erased with ``NO_TIMING`` anyway; the unit test and the model's own tests
check that case. A stream's first ``s_axis_tlast`` after a core reset cannot fall on a write
of word 137, because the samples before it are dropped. ``mark_apart`` fails on release 1.5
only through its ``STATUS`` reads: there the stale mark makes the next frame correlate early,
which changes the result only for a burst at the edge of the timing search.

In CI the four releases' patches are applied, the patched RTL is proved equal to its
synthesized netlist, the unit tests and the wrong copy run in the patched copy, the early
sign-off reads the synthesized netlist with release 1.6's constraints, and the bench,
coverage and mutant checks run on the patched copy (``make compact-eco2-equiv-synth
compact-eco2-unit compact-eco2-unit-wrong compact-eco2-early-synth compact-eco2-bench``). CI
does not build release 1.6's layout.

The ECO starts from release 1.5's routed database as ``make`` builds it. On the machine of
2026-12-23 ``make`` rebuilt the routed DEFs of releases 1.1, 1.4 and 1.5 bit for bit (sha256
beginning ``b8127185f905e976``, ``1865d00cc8095c7e`` and ``5eba9665f3d5a66c``).

Release 1.7
-----------

Release 1.7 is commit ``492547b``, signed off by its release run R35 (SIGNOFF PASS, 30
checks, every figure within R34's recorded rows). It is a metal-only ECO of release 1.6 on
the spare cells that releases 1.5 and 1.6 left, so the chip keeps release 1.4's base layers. It mends the slot writer's overrun flag:
a write by a stream that has delivered its next frame while its carrier's burst is pending
now erases the carrier's next burst as well as the pending one, where release 1.6 let the
next burst leave unflagged with the following frame's data. ``ID`` and the low word of
``vendor_n_imp_id`` read 0x5752_0006. The behaviour is specified in ``doc/interface.rst``
("Overrun window (releases 1.6 and 1.7)"). The RTL change is the patch
``eco/overrun_next_rtl.patch``, applied after those of releases 1.1, 1.3, 1.5 and 1.6 to a
copy of the tree under ``build/compact_eco3/src``, with the bench and unit-test patches
``eco/overrun_next_bench.patch`` and ``eco/overrun_next_unit.patch``. Its sign-off level is
``weser_rx_compact_eco3``.

==============================  ==========================================================
item                            release 1.7
==============================  ==========================================================
patched RTL against synthesis   EQUIVALENT (``make compact-eco3-equiv-synth``), 4,918 flops
patched RTL against the layout  EQUIVALENT (``make compact-eco3-equiv-final``, R33)
unit tests                      slot writer 785,089 checks, drain window 365,352, the engine
                                6,945, err_bank 2,083, ``ERASED_LAST`` 323, slot port 1,
                                all passed
wrong copy                      release 1.6's slot writer fails 4,878 of the slot writer's
                                checks (``make compact-eco3-unit-wrong``)
new bench case                  the next-burst case of ``backpressure`` fails on release
                                1.6's RTL at the next drain's first beat and passes on
                                release 1.7's
mapping onto the spares         56 of the 103 spare gates and 6 of the 19 spare flops left
                                by release 1.6, every gate placed by
                                ``flow/overrun_next_spares.txt``, every touched net within
                                8 loads
cells changed, nets rerouted    0 added, removed, moved or resized; 138 nets (bound 138),
                                131 whose pins change and 7 that the router moved aside
masks changed                   Metal1 to Metal5 and Via1 to Via4 (``make
                                compact-eco3-masks``)
bench, coverage, mutants        passed at ``FF_TAPS`` 2, 3 and 4, 30 of 30 mutants and 19
                                of 20 control mutants caught (the survivor of release 1.0)
sign-off runs                   R34: SIGNOFF PASS with ``--record``; R35, the release run:
                                SIGNOFF PASS
new paths, setup and hold       +0.207 ns setup at the slow corner (the design's worst),
                                +0.060 ns hold (R33, R34, R35)
==============================  ==========================================================

The bench reaches the case at the ports with a held drain: after a core reset, the next frame
arrives during the held drain, stream 0 delivers it and writes samples 0 to 283 of the frame
after, and the next drain then leaves carrier 0 as a single erased beat with its count, its
``ERASED_LAST`` bit and one ``OVERRUN`` record. A write that erases the pending and the next
burst at once needs a stream whose ``s_axis_tlast`` comes before sample 17 of its frame during
a held drain, with the stream then writing its following frame; only the unit test and the
model's tests check its single event.

In CI the five releases' patches are applied, the patched RTL is proved equal to its
synthesized netlist, the unit tests and the wrong copy run in the patched copy, the early
sign-off reads the synthesized netlist with release 1.7's constraints, and the bench,
coverage and mutant checks run on the patched copy (``make compact-eco3-equiv-synth
compact-eco3-unit compact-eco3-unit-wrong compact-eco3-early-synth compact-eco3-bench``). CI
does not build release 1.7's layout.

The ECO starts from release 1.6's routed database as ``make`` builds it. A clean clone of
``492547b`` rebuilt the routed DEFs of releases 1.4, 1.5, 1.6 and 1.7 bit for bit as the
main build's (sha256 beginning ``1865d00cc8095c7e``, ``5eba9665f3d5a66c``,
``c13790517bc5bc16`` and ``3e98c2cc2ee6cd7e``, R35).

Sign-off of every level
-----------------------

``make signoff`` over all five levels has not given SIGNOFF PASS for every level in one call.
The sign-off's rtl check of the patched RTL failed in R18 (releases 1.1, 1.2 and 1.3, four
runs at once), R20 (release 1.4) and R21 (releases 1.1, 1.2 and 1.4, three runs at once,
doubled time-outs, 9 GiB or more free, no swap used), each time with 147 registers of each
side without a partner. It passed in other whole runs (releases 1.1 and 1.2 in R13, release
1.3 in R16 and R21, release 1.4's release run R22) and when run alone. No fixed time marks
the failures (7,004 to 7,770 s), and a pass took 8,799 s. R18's runs needed a swap file added
by hand outside the project, and R21 did not use it.

R21 ran on a clean checkout of commit ``ec569f3`` over all five levels
(``runs/r21_all_levels.rst``). Releases 1.0 and 1.3 passed, and releases 1.1, 1.2 and 1.4
failed on the rtl check alone, whose comparison of the routed netlist with the patched RTL
left 147 registers of each side without a partner and called those they feed different.
Every other check, every recorded figure and every own check passed (``in all: 44 passed, 3
failed``), and the five routed DEFs are bit for bit those of R13, R16 and R20. R18, with four
runs at once and single time-outs, had failed the same way for releases 1.1, 1.2 and 1.3.
Neither three runs at once nor the doubled time-outs made the rtl check of the patched RTL
pass in every whole run.

R23 found the cause outside the project. The check pairs registers by name and searches for
partners of the rest for at most 30 minutes of wall time, with each solver call waiting for
one of the run's ``-j`` slots, which the DRC decks, LVS and the simulations held at ``-j
3``. After that time the check read the RTL a second time, optimised, in which the unpacked
arrays ``u_mf.count`` and ``u_corr.token`` are named bit by bit over the whole array, so 147
registers of each side lost their partners. The first reading pairs them at every level,
and the comparison alone passed at every level in 664 to 689 s. The earlier reason for
keeping no pending row, that a row under which nothing fails must be removed, was wrong: the
command then gives a note and passes. A 'tool:' row is added only for a level whose whole
run at the derived slots still fails the check, with the project's own proofs standing in:
the patched RTL equal to release 1.3's synthesized netlist (``make eco2-equiv-synth``), from
which release 1.4 is built, and to its routed netlist (``make eco2-equiv-final``), releases
1.1's and 1.2's RTL equal to their synthesized netlists (``make eco-equiv-synth``, ``make
g130-equiv-synth``), and each run's ``equiv`` check of the routed against the synthesized
netlist.

``make signoff`` now takes the levels in families, each a call of its own from a clean
checkout: release 1.0 with its ECOs (``weser_rx``, ``weser_rx_eco1``, ``weser_rx_eco2``),
the compact derivative with its ECOs (``weser_rx_compact``, ``weser_rx_compact_eco1``, from
release 1.6 also ``weser_rx_compact_eco2``), and
the grade (``weser_rx_130``). The plan's section on the sign-off of every level derives it.
From a clean checkout of ``4c61b48`` the grade family passed in R24 (10 steps, 47 minutes)
and the base family in R26 (28 steps, 93 minutes), each with SIGNOFF PASS at every level
and every own check. In each of those four runs the rtl check read the RTL once, reached
its solver within 20 to 24 minutes and paired every register by name, so no 'tool:' row is
added. Release 1.5's whole run R27 passed the check too, and the compact family passed
from a clean checkout of ``b7613ca`` in R28 (19 steps, 50 minutes), so each of the three
families has given SIGNOFF PASS at every level with every own check.

Equivalence and what no proof covers
------------------------------------

The project's own proofs work in functional mode, with ``scan_en`` and ``test_mode`` at 0,
from reset, with both clocks and without looking for glitches on clocks and resets. Each
release's section names its proofs and the points that the sign-off's rtl check leaves to
random cycles. No proof covers scan shift and capture, ``test_mode``, glitches, the
crossings or the power-up state. The scan shift run, the crossing check and the testbench
cover those instead.

Open items of every release
---------------------------

* The placed cell count is 57,362 in release 1.0, 57,721 in release 1.1 and 59,179 in
  release 1.2, not the plan's 32,000. The engine's multipliers alone take about 14,500 cells
  at ``FF_TAPS`` = 3 because the kit has no full-adder cell. ``FF_TAPS`` is 2, the value
  nearest the plan (``runs/r01_trial_synthesis.rst``).
* The density rules were not checked (the sign-off command's ``drc`` notes it), and the
  inside of the kit's macros is not checked by DRC or LVS.
* The frequency estimate from one midamble scatters by about 60 units at 15 dB, so the
  coherent decisions of the decision-directed passes err at 1 to 3% in the workload's
  multipath channel. The soft bits are detected differentially and err at about 0.3%.
* One mutant survives in every release. It changes the decision flops' enable in cycles
  whose value is never used, so no test can catch it (``tb/README.rst``).
* The peak supply current behind the power grid is an estimate, and no dynamic drop was
  analysed.
