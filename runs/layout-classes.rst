=====================================================================
layout-classes: release 1.1's RTL through the whole flow to sign-off
=====================================================================

What was run
============

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in the working build at
commit f205f00, started at 04:15 UTC on 2026-12-30 with an empty build
folder for the base variant. It ran synthesis, floorplan, placement, the
clock tree, the hold sessions, the route (ROUTE_CORES 14) and the ECO's
seven sessions, and was in the ECO's second route round when the machine
stopped at 08:54. The rounds are one process each and start from
the database of the round before, so the rest of the recipe of
``5_3_eco.odb`` was run by hand at 20:31, unchanged but for its first round
(2, with round 1's database and its list of nets), and then
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` was started again at
21:04 on the same build, where it found every stage up to the ECO current
and ran the fill, the final steps, the views, ``signoff run --record`` and
every own check. The files that build and check the block are the same at
f205f00 and at the commit of this record. The build was a working build,
not a clean checkout.

Placement
=========

At placement (func, SS, placement parasitics) the run reads what
release-classes gives for f205f00: hclk +149.4 ps, lclk +67.1 ps, shift
+1,021.9 ps, hold +5.9 ps, 128,486 cells and 57.8% utilization. Global
placement took 32.6 minutes at eight threads.

Clock tree
==========

The tree stage (``cts:`` lines of 4_1_cts.log, SS with placement
parasitics):

.. code-block:: text

   cts: 14 clock group cells held firm for the tree
   cts: trunk of 3 buffers over 194 um to the clock group
   cts: before the trim lclk latest 425.7 earliest 366.1 ps
   cts: before the trim hclk latest 372.9 earliest 335.9 ps
   cts: before the trim qclk latest 331.7 earliest 308.1 ps
   cts: after the trim lclk latest 414.3 earliest 357.1 ps
   cts: 36 buffers in series taken out of late branches
   cts: tree midpoints lclk 380.4 hclk 381.1 qclk 390.0 ps
   cts: 35 leaves over 45 ps of slew split in two

Route
=====

Global route: no overflow on any layer, 1,493,253 um. Detailed route: one
violation left after its passes (73,388, 19,192, 14,249, 685, 29, 10, 10,
1), in 1:20:17 at a peak of 45.5 GB with 14 threads, on a machine of 47 GB.

ECO
===

The sessions, one mode and corner each (``eco`` lines of their logs):

.. code-block:: text

   eco: func slow 5_2_route.odb: hold 6.9 ps, 0 failing, setup -27.5 ps, 48 failing
   eco: func slow after repair: hold 6.9 ps, 0 failing, setup 12.9 ps, 0 failing
   eco: shift slow after repair: hold 6.8 ps, 0 failing, setup 962.5 ps, 0 failing
   eco: func fast after repair: hold 5.0 ps, 0 failing, setup 292.3 ps, 0 failing
   eco: shift fast after repair: hold 5.0 ps, 0 failing, setup 1250.8 ps, 0 failing
   eco: func slow after repair: hold 21.2 ps, 0 failing, setup 17.3 ps, 0 failing
   eco: func fast after repair: hold 5.0 ps, 0 failing, setup 292.1 ps, 0 failing
   eco: shift fast after repair: hold 5.0 ps, 0 failing, setup 1250.8 ps, 0 failing

Routed setup at SS before the ECO was -27.5 ps on 48 hclk endpoints,
against -272.9 ps on 63 in layout-second from the one-hot placement
before the picks by class. The first session repaired it with 39 cells
resized and 25 slew buffers, and removed the qclk root delay cell.

Route rounds on the held wiring:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations left
     - Nets named
   * - 1
     - 936
     - 23
     - 43
   * - 2
     - 49 (one ordering-table cell moved 0.54 um off the supply vias)
     - 1
     - 2
   * - 3
     - 2
     - 0
     - 0

The listed round did not run, since flow/eco_release.txt names no net for
this layout. The threshold-voltage step found -5.2 ps on 3 endpoints at SS
after the route and swapped 56 cells to SLVT, which gave +13.0 ps. The
checks on the routed database:

.. code-block:: text

   eco: func slow 5_3_eco_routed.odb: hold 20.7 ps, 0 failing, setup 13.0 ps, 0 failing
   eco: shift slow 5_3_eco_routed.odb: hold 14.1 ps, 0 failing, setup 962.2 ps, 0 failing
   eco: func fast 5_3_eco_routed.odb: hold 4.8 ps, 0 failing, setup 290.8 ps, 0 failing
   eco: shift fast 5_3_eco_routed.odb: hold 2.0 ps, 0 failing, setup 1250.6 ps, 0 failing

Sign-off
========

``signoff run signoff/gim_proxy.toml --record`` ran from the same make on
the final database (about 84 minutes, 5,013 seconds of them in the routing
check):

.. code-block:: text

   SIGNOFF PASS gim_proxy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (runs/signoff.csv)
     - layout-classes
     - release-1.0
   * - setup, worst of every mode and corner
     - +12.971 ps
     - +20.1 ps
   * - hold, worst of every mode and corner
     - +1.981 ps
     - +4.2 ps
   * - power, bench workload
     - 197.394 mW
     - 195.2 mW
   * - cell area
     - 19,252.5 um2
     - 19,104 um2
   * - synthesized cells
     - 123,350
     - not compared
   * - wire, routed
     - 1.25 m
     - not recorded

The mutant and coverage checks passed. Their counts were not copied from
the reports before these were lost, so no figure is given for them. The
DRC deck ran on 90 of the 450 windows, as in release-1.0.

Own checks
==========

The own checks of ``make signoff`` on the final database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make clock-check``
     - passed. SS: lclk insertion 404.6 ps, skew 73.8; hclk 387.4 / 45.7;
       qclk 399.3 / 51.8; pclk 292.4 (379.4 in shift) / 12.4; lclk to
       hclk 62.9, to qclk 68.5. TT: 329.4 / 307.6 / 318.9, skews 64.4 /
       36.5 / 41.5, lclk to hclk 58.3, to qclk 54.0, clock-pin slew lclk
       32.4, hclk 18.3, qclk 38.3, pclk 19.6. FF: 291.6 / 268.3 / 277.3
   * - ``make slvt-share``
     - passed, 16.4% of 131,996 cells (14.9% of the cell area)
   * - ``make crossings``
     - passed, every crossing at SS, TT and FF in both modes
   * - ``make scan-shift``
     - passed, 32 chains, 693 shifts on the routed netlist
   * - ``make four-state-netlist``
     - passed
   * - ``make gate-bench``
     - passed, 12 of 12 runs
   * - ``make views-check``
     - passed
   * - ``make four-state``, ``make test-four-state``
     - failed: Icarus stopped on ``pick0_due`` and ``walk_new_next``,
       which rtl/gim_ord.v used ahead of their declarations
   * - ``make test-clock-check``
     - failed: the failing case's six planted buffers left hclk skew at
       78.3 ps under the limit of 80, and the check failed on lclk to
       hclk skew (84.6 ps) instead of the hclk skew that the case names

make exited with 2 on those three. Commit 3a1b722 moved the two
declarations ahead of their use (the synthesized netlist of a variant
build is the same as this run's but for source-line attributes, and the
SDC the same lines in another order) and makes the failing case plant
twelve buffers, which gives hclk skew 151.1 ps. After it ``make
four-state`` and ``make test-four-state`` pass. The clock check's failing
case was not run again on this database after the fix.

What this run does not show
===========================

The run was not made from a clean checkout and ran in two makes with the
rest of one recipe by hand between them, so it is not a release run. A
``signoff run --release`` on its results and a second run of the own
checks were started on ac7865c, but their results were not read before the
machine that held the build was replaced, and neither is part of this
record. The reports and logs of the run are not kept, so the lines above
are those copied from them while the run was read. The RTL of this run
leaves completions at 0.99921 per lclk cycle on a workload of 60% reads
with readers and writers on separate sources, short of an egress that
keeps each source's order on the same completions (design review R33).
