==============================================================
floorplan-unbuffer: synthesis buffers removed at the floorplan
==============================================================

What was run
============

The floorplan and placement of 8516551's files, in which flow/unbuffer.tcl
removes the buffers that synthesis inserted at the end of the floorplan
step, with eight threads from 22:12 UTC on 2026-12-31. The synthesis
results of layout-queue32 were copied in, since the RTL and the synthesis
script are the same at 671de4d and 8516551. Then ``make report
REPORT_STAGE=3_place``, the floorplan check and, from the same build,
``make flow-checks check-floorplan test-check-floorplan early``. The
build was kept and ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
continued from it at 23:22 (run layout-release-1.1).

Cause
=====

In layout-queue32 the floorplan check failed on the completion queue of
32. It read utilization from the floorplan's database, which still held
the 13,867 buffers that ABC inserted in synthesis (1,052 um2 in the
synthesis report). Global placement removes all of them before it places
(``RSZ-0026`` in 3_3_place_gp.log of that run) and buffers again from
placed loads, so the figure counted cells that are never placed:

.. code-block:: text

   layout-queue32   3_3_place_gp.log   [INFO RSZ-0026] Removed 13867 buffers.
   this run         2_1_floorplan.log  [INFO RSZ-0026] Removed 13867 buffers.
   this run         3_3_place_gp.log   [INFO RSZ-0026] Removed 0 buffers.

The lclk root buffer, which the clock group keeps, is held out of the
removal. The die, the check's target of 56% within two points and the
band limit are unchanged.

Figures
=======

.. code-block:: text

   ok    utilization at floorplan 56.9%, target 56% within 2 points
   ok    ingress    band y   0.0 to  74.0 density 61.4%, at most 65%
   ok    lookup     band y  74.0 to 124.0 density 58.3%, at most 65%
   ok    completion band y 124.0 to 198.0 density 55.8%, at most 65%
   ok    ordering   band y 198.0 to 294.0 density 53.6%, at most 65%
   check_floorplan: all passed

   setup  clock        wns ps       tns ps  endpoints    failing
          lclk           20.9          0.0      16107          0
          hclk          122.5          0.0       7547          0
          qclk          258.6          0.0        271          0
   cells 133446, buffers 10914, cell area 18450 um2, macro area 6641 um2, utilization 59.4%, SLVT 13.1%

.. list-table:: At placement, func, SS, placement parasitics
   :header-rows: 1

   * - Run
     - Floorplan
     - Placed
     - hclk
     - lclk
     - Cells
   * - layout-queue32 (671de4d)
     - 59.4%
     - 59.4%
     - +125.6 ps
     - +99.6 ps
     - 133,258
   * - floorplan-unbuffer (8516551)
     - 56.9%
     - 59.4%
     - +122.5 ps
     - +20.9 ps
     - 133,446

Global placement took 50.9 minutes. Its start differs a little from
layout-queue32's (HPWL 625,670,705 against 625,825,405 after the initial
placement), since the buffers leave the database earlier, and the rest of
the run follows from there.

The lclk path with the least margin runs from the lclk reset
synchronizer's second stage through a gate of ``gim_trk`` into the segment
lookup's result register, 13 levels. The same path read +118.6 ps in
layout-queue32. Here the repair's buffer and the AND3x4 after it drive
31 and 20 fF, and take 116 and 144 ps against 112 and 65 ps there. The
hclk path runs from ``pick0_succ_low[2]`` to ``follow_next_high[0]``, 26
levels. Shift reads +939.0 ps on lclk. Hold in shift is -21.9 ps on the
reset synchronizer of pclk, from the presetn port with ideal clocks, which
the hold sessions after the tree repair.

The CI part on this build passed: flow-checks in both modes,
check-floorplan, test-check-floorplan and ``signoff run --early``.

What this run does not show
===========================

- The placed utilization stays at 59.4%, since placement buffers again.
  The floorplan figure counts the netlist as placed, before port and
  repair buffers.
- The lclk margin at placement fell from +99.6 to +20.9 ps on a reset
  path whose buffering placement rebuilt. Placement does not repair
  timing, so the figure is not the routed one; the cause was not traced
  beyond the path above.
- hclk stays under the +149.4 ps stated for the ordering table at
  placement.
